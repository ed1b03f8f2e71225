# B0 summary tests

import json
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "b0_summary.py"

LEF = """VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_L
MACRO INVx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx2_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO store_block
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
  PIN D
    DIRECTION INPUT ;
  END D
END store_block
END LIBRARY
"""

A0_COMPONENTS = [
    ("tap0", "TAPCELL_ASAP7_75t_R", "FIXED", 0, 0, "N"),
    ("tap1", "TAPCELL_ASAP7_75t_R", "FIXED", 0, 270, "FS"),
    ("u0", "INVx1_ASAP7_75t_R", "PLACED", 1000, 0, "N"),
    ("u1", "INVx1_ASAP7_75t_R", "PLACED", 2000, 0, "N"),
    ("u2", "INVx1_ASAP7_75t_R", "PLACED", 3000, 0, "N"),
    ("u3", "BUFx2_ASAP7_75t_R", "PLACED", 4000, 0, "N"),
    ("u4", "INVx1_ASAP7_75t_R", "PLACED", 5000, 270, "FS"),
    ("u5", "INVx1_ASAP7_75t_R", "PLACED", 6000, 270, "FS"),
    ("u\\[6\\]", "INVx1_ASAP7_75t_R", "PLACED", 7000, 270, "FS"),
    ("mem", "store_block", "FIXED", 20000, 0, "N"),
]

B0_COMPONENTS = [
    ("tap0", "TAPCELL_ASAP7_75t_R", "FIXED", 0, 0, "N"),
    ("tap1", "TAPCELL_ASAP7_75t_R", "FIXED", 0, 270, "FS"),
    ("u0", "INVx2_ASAP7_75t_R", "PLACED", 1000, 0, "N"),
    ("u1", "INVx1_ASAP7_75t_L", "PLACED", 2000, 0, "N"),
    ("u2", "INVx2_ASAP7_75t_R", "PLACED", 3054, 0, "N"),
    ("u3", "BUFx2_ASAP7_75t_R", "PLACED", 4000, 270, "FS"),
    ("u5", "INVx1_ASAP7_75t_R", "PLACED", 6000, 270, "FS"),
    ("u\\[6\\]", "INVx1_ASAP7_75t_R", "PLACED", 7000, 270, "FS"),
    ("hold1", "BUFx2_ASAP7_75t_R", "PLACED", 8000, 0, "N"),
    ("mem", "store_block", "FIXED", 20000, 0, "N"),
    ("FILLER_0", "FILLER_ASAP7_75t_R", "PLACED", 9000, 0, "N"),
]

A0_NETS = [
    ("in", "( PIN in ) ( u0 A )", "+ ROUTED M2 ( 0 100 ) ( 1000 * )"),
    ("n0", "( u0 Y ) ( u1 A )", "+ ROUTED M2 ( 1000 100 ) ( 2000 * )"),
    ("n1", "( u1 Y ) ( u2 A )", "+ ROUTED M2 ( 2000 100 ) ( 3000 * )"),
    ("n2", "( u2 Y ) ( u3 A )", "+ ROUTED M2 ( 3000 100 ) ( 4000 * )"),
    ("n3", "( u3 Y ) ( u4 A ) ( u5 A )", "+ ROUTED M2 ( 4000 100 ) ( 6000 * )"),
    ("n4", "( u5 Y ) ( u\\[6\\] A )", "+ ROUTED M2 ( 6000 100 ) ( 7000 * )"),
    ("n5", "( u\\[6\\] Y ) ( mem D )", "+ ROUTED M3 ( 7000 100 ) ( 20000 * )"),
    ("n6", "( u4 Y )", ""),
]

B0_NETS = [
    ("in", "( PIN in ) ( u0 A )", "+ ROUTED M2 ( 0 100 ) ( 1000 * )"),
    ("n0", "( u0 Y ) ( u1 A )", "+ ROUTED M2 ( 1000 100 ) ( 2000 * )"),
    ("n1", "( u1 Y ) ( u2 A )", "+ ROUTED M2 ( 2000 100 ) ( 3054 * )"),
    ("n2", "( u2 Y ) ( u3 A )", "+ ROUTED M2 ( 3054 100 ) ( 4000 * )"),
    ("n3", "( u3 Y ) ( u5 A )", "+ ROUTED M2 ( 4000 370 ) ( 6000 * )"),
    ("n4", "( u5 Y ) ( hold1 A )", "+ ROUTED M2 ( 6000 100 ) ( 8000 * )"),
    ("n5", "( u\\[6\\] Y ) ( mem D )", "+ ROUTED M4 ( 7000 100 ) ( 20000 * )"),
    ("hold_net1", "( hold1 Y ) ( u\\[6\\] A )", "+ ROUTED M2 ( 8000 100 ) ( 7000 * )"),
]


def write_def(path, components, nets, cut_after=None):
    lines = ["VERSION 5.8 ;", "DESIGN toy ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 40000 30000 ) ;", "COMPONENTS %d ;" % len(components)]
    for name, master, status, x, y, orient in components:
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, x, y, orient))
    lines += ["END COMPONENTS", "NETS %d ;" % len(nets)]
    for name, pins, routing in nets:
        lines.append("    - %s %s + USE SIGNAL" % (name, pins))
        if routing:
            lines.append("      " + routing)
        lines.append("    ;")
    lines += ["END NETS", "END DESIGN"]
    if cut_after is not None:
        lines = lines[:cut_after]
    path.write_text("\n".join(lines) + "\n")
    return path


def run_summary(tmp_path, a0_def, b0_def, *extra):
    command = [sys.executable, str(SCRIPT), "--a0-def", str(a0_def), "--b0-def", str(b0_def),
               "--lef", str(tmp_path / "cells.lef"), "--a0-run", "toy-a0", "--b0-run", "toy-b0",
               "--a0-commit", "1111111", "--b0-commit", "2222222",
               "--out", str(tmp_path / "summary.rst"), "--touched", str(tmp_path / "touched.tsv"), *extra]
    print("running", " ".join(command[2:]))
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


@pytest.fixture
def layouts(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    a0 = write_def(tmp_path / "a0.def", A0_COMPONENTS, A0_NETS)
    b0 = write_def(tmp_path / "b0.def", B0_COMPONENTS, B0_NETS)
    return a0, b0


def touched_kinds(path):
    rows = [line.split("\t") for line in path.read_text().splitlines()[2:]]
    return {row[1]: row[0] for row in rows}


def test_pair_is_counted(tmp_path, layouts):
    result = run_summary(tmp_path, *layouts)
    assert result.returncode == 0
    kinds = touched_kinds(tmp_path / "touched.tsv")
    assert kinds == {"u0": "resized in place", "u1": "Vt swapped in place", "u2": "resized or swapped, and moved",
                     "u3": "moved only", "u4": "removed", "hold1": "inserted"}
    page = (tmp_path / "summary.rst").read_text()
    assert "It is generated by ``scripts/b0_summary.py``" in page
    # seven logic cells and one macro in A0, of which hold1 is added and u2 and u3 are moved
    assert "B0 adds 1 and moves 2, 37.50% of A0's instances, which is over the bound" in " ".join(page.split())
    assert "   * - LVT\n     - 0 (0.0%)\n     - 0.0\n     - 1 (14.3%)\n     - 0.0\n" in page
    assert "   * - fill cells\n     - 0\n     - 0.0\n     - 1\n     - 0.0\n" in page
    assert "   * - added (outputs of inserted cells)\n     - 1\n" in page
    assert "   * - pins changed\n     - 2\n" in page
    assert "   * - driver resized or swapped\n     - 3\n" in page
    assert "   * - rerouted with the same pins\n     - 1\n" in page
    assert "   * - removed\n     - 1\n" in page
    assert "toy-a0, 1111111" in page and "toy-b0, 2222222" in page


def test_cut_def_fails(tmp_path, layouts):
    a0, _ = layouts
    cut = write_def(tmp_path / "cut.def", B0_COMPONENTS, B0_NETS, cut_after=9)
    result = run_summary(tmp_path, a0, cut)
    assert result.returncode == 1
    assert "ends inside COMPONENTS" in result.stderr
    assert not (tmp_path / "summary.rst").exists()


def test_def_without_end_fails(tmp_path, layouts):
    a0, _ = layouts
    cut = write_def(tmp_path / "cut.def", B0_COMPONENTS, B0_NETS, cut_after=-1)
    result = run_summary(tmp_path, a0, cut)
    assert result.returncode == 1
    assert "no END DESIGN" in result.stderr


def test_missing_def_fails(tmp_path, layouts):
    a0, _ = layouts
    result = run_summary(tmp_path, a0, tmp_path / "absent.def")
    assert result.returncode == 1
    assert "no DEF" in result.stderr


def test_empty_def_fails(tmp_path, layouts):
    a0, _ = layouts
    empty = write_def(tmp_path / "empty.def", [], [])
    result = run_summary(tmp_path, a0, empty)
    assert result.returncode == 1
    assert "no components" in result.stderr


def test_unknown_component_option_fails(tmp_path, layouts):
    a0, b0 = layouts
    text = b0.read_text().replace("- u5 INVx1_ASAP7_75t_R +", "- u5 INVx1_ASAP7_75t_R + ORIENTED +")
    b0.write_text(text)
    result = run_summary(tmp_path, a0, b0)
    assert result.returncode == 1
    assert "unknown option + ORIENTED" in result.stderr


def test_unplaced_component_fails(tmp_path, layouts):
    a0, b0 = layouts
    placed = "hold1 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N"
    b0.write_text(b0.read_text().replace(placed, "hold1 BUFx2_ASAP7_75t_R + UNPLACED"))
    result = run_summary(tmp_path, a0, b0)
    assert result.returncode == 1
    assert "hold1 is unplaced" in result.stderr


def test_count_mismatch_fails(tmp_path, layouts):
    a0, b0 = layouts
    b0.write_text(b0.read_text().replace("NETS 8 ;", "NETS 9 ;"))
    result = run_summary(tmp_path, a0, b0)
    assert result.returncode == 1
    assert "NETS declares 9 and holds 8" in result.stderr


def test_cell_without_view_fails(tmp_path, layouts):
    a0, b0 = layouts
    b0.write_text(b0.read_text().replace("hold1 BUFx2_ASAP7_75t_R", "hold1 BUFx12_ASAP7_75t_R"))
    result = run_summary(tmp_path, a0, b0)
    assert result.returncode == 1
    assert "no LEF size for cell BUFx12_ASAP7_75t_R" in result.stderr


def test_same_layout_twice_fails(tmp_path, layouts):
    a0, _ = layouts
    result = run_summary(tmp_path, a0, a0)
    assert result.returncode == 1
    assert "hold the same cells and nets" in result.stderr


def write_report(path, hold_ff, slew_text, electrical=True):
    report = {
        "name": path.stem,
        "verdict": "FAIL",
        "not_run": ["bench"],
        "figures": {"setup_slack_func_SS_ns": 0.0098, "setup_slack_shift_SS_ns": 4.5,
                    "hold_slack_func_FF_ns": hold_ff, "hold_slack_func_SS_ns": 0.0274,
                    "setup_slack_ns": 0.0098, "hold_slack_ns": hold_ff},
        "checks": {},
    }
    if electrical:
        report["checks"]["electrical"] = {"status": "fail", "items": [
            {"name": "slew/func/SS", "status": "fail", "text": slew_text},
            {"name": "slew/func/FF", "status": "pass", "text": "0 pins over; worst u1/Y 0.061 ns (at most 0.1)"},
            {"name": "capacitance/func/SS", "status": "pass",
             "text": "0 pins over; worst u1/Y 7.0 fF (at most 23.04)"},
        ]}
    path.write_text(json.dumps(report))
    return path


def test_reports_give_slack_and_slew(tmp_path, layouts):
    a0_report = write_report(tmp_path / "a0.json", 0.0091, "0 pins over; worst u2/A 0.1482 ns (at most 0.15)")
    b0_report = write_report(tmp_path / "b0.json", 0.0088,
                             "8 pins over; worst mem/clk 0.1192 ns (at most 0.1), u3/A 0.1073 ns (at most 0.1)")
    result = run_summary(tmp_path, *layouts, "--a0-report", str(a0_report), "--b0-report", str(b0_report),
                         "--a0-report-run", "toy-signoff-a0", "--b0-report-run", "toy-signoff-b0")
    assert result.returncode == 0
    page = (tmp_path / "summary.rst").read_text()
    assert "   * - worst hold slack (ps)\n     - +9.1 (func at FF)\n     - +8.8 (func at FF)\n" in page
    assert "   * - worst setup slack (ps)\n     - +9.8 (func at SS)\n" in page
    assert "     - 148.2 at u2/A (func at SS)\n     - 119.2 at mem/clk (func at SS)\n" in page
    assert "   * - pins over the slew limit there\n     - 0 over 150 ps\n     - 8 over 100 ps\n" in page
    assert "     - B0 (toy-b0, 2222222)\n" in page
    text = " ".join(page.split())
    assert "the run ``toy-signoff-b0`` (``%s``), a run of the electrical checks only" % b0_report in text
    assert "only with the verdict SIGNOFF FAIL" in text


def test_report_without_run_fails(tmp_path, layouts):
    a0_report = write_report(tmp_path / "a0.json", 0.0091, "0 pins over; worst u2/A 0.09 ns (at most 0.15)")
    b0_report = write_report(tmp_path / "b0.json", 0.0088, "0 pins over; worst u2/A 0.09 ns (at most 0.1)")
    result = run_summary(tmp_path, *layouts, "--a0-report", str(a0_report), "--b0-report", str(b0_report),
                         "--a0-report-run", "toy-signoff-a0")
    assert result.returncode == 1
    assert "no sign-off run named for the B0 report" in result.stderr


def test_report_without_electrical_fails(tmp_path, layouts):
    a0_report = write_report(tmp_path / "a0.json", 0.0091, "", electrical=False)
    b0_report = write_report(tmp_path / "b0.json", 0.0088, "0 pins over; worst u2/A 0.09 ns (at most 0.1)")
    result = run_summary(tmp_path, *layouts, "--a0-report", str(a0_report), "--b0-report", str(b0_report),
                         "--a0-report-run", "toy-signoff-a0", "--b0-report-run", "toy-signoff-b0")
    assert result.returncode == 1
    assert "has no finished electrical check" in result.stderr


def test_unparsed_slew_item_fails(tmp_path, layouts):
    a0_report = write_report(tmp_path / "a0.json", 0.0091, "0 pins over; worst u2/A 0.09 ns (at most 0.15)")
    b0_report = write_report(tmp_path / "b0.json", 0.0088, "worst slew 90 ps")
    result = run_summary(tmp_path, *layouts, "--a0-report", str(a0_report), "--b0-report", str(b0_report),
                         "--a0-report-run", "toy-signoff-a0", "--b0-report-run", "toy-signoff-b0")
    assert result.returncode == 1
    assert "unparsed slew item slew/func/SS" in result.stderr


def test_one_report_fails(tmp_path, layouts):
    a0_report = write_report(tmp_path / "a0.json", 0.0091, "0 pins over; worst u2/A 0.09 ns (at most 0.15)")
    result = run_summary(tmp_path, *layouts, "--a0-report", str(a0_report), "--a0-report-run", "toy-signoff-a0")
    assert result.returncode == 1
    assert "both revisions or of neither" in result.stderr
