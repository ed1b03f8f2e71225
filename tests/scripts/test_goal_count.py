# Goal count check tests

import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "check_goal_count.py"

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx2_ASAP7_75t_L + PLACED ( 300 0 ) N ;
    - u3 BUFx12f_ASAP7_75t_L + PLACED ( 600 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 900 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - bank fakeram_256x128 + FIXED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
"""


def config(value):
    return f'[[goal]]\nfigure = "touched_pct"\nvalue = "{value}"\nmax = 3\n'


def run(tmp_path, def_text, config_text):
    def_path = tmp_path / "a0.def"
    def_path.write_text(def_text)
    config_path = tmp_path / "b0.toml"
    config_path.write_text(config_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--config", str(config_path),
                           "--figure", "touched_pct"], capture_output=True, text=True)


def test_matching_count_passes(tmp_path):
    result = run(tmp_path, DEF, config("100 * (cells_added + cells_moved) / 3"))
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_other_count_fails(tmp_path):
    result = run(tmp_path, DEF, config("100 * (cells_added + cells_moved) / 4"))
    assert result.returncode == 1
    assert "divides by 4, the layout has 3 cells" in result.stdout


def test_formula_without_divisor_fails(tmp_path):
    result = run(tmp_path, DEF, config("cells_added + cells_moved"))
    assert result.returncode == 1
    assert "does not end in a division" in result.stdout


def test_missing_goal_fails(tmp_path):
    result = run(tmp_path, DEF, '[[goal]]\nfigure = "other"\nvalue = "1"\nmax = 3\n')
    assert result.returncode == 1
    assert "0 goals named touched_pct" in result.stdout


def test_def_without_components_fails(tmp_path):
    result = run(tmp_path, "VERSION 5.8 ;\nEND DESIGN\n", config("100 * cells_added / 3"))
    assert result.returncode == 1
    assert "no COMPONENTS section" in result.stdout


def test_missing_def_fails(tmp_path):
    config_path = tmp_path / "b0.toml"
    config_path.write_text(config("100 * cells_added / 3"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "none.def"), "--config",
                             str(config_path), "--figure", "touched_pct"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
