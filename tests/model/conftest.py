# ============================================================================
# conftest.py : import path and fixtures of the model tests
# ============================================================================

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import reference  # noqa: E402


@pytest.fixture
def analyzer():
    return reference.Analyzer()
