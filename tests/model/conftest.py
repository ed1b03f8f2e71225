# Model test setup

import os
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
MODEL = Path(os.environ.get("FEC_MODEL_DIR", REPOSITORY / "model"))
CASES = Path(os.environ.get("FEC_CASES_DIR", REPOSITORY / "tests" / "cases"))

sys.path.insert(0, str(MODEL))


@pytest.fixture
def cases_dir():
    return CASES


@pytest.fixture
def model_dir():
    return MODEL
