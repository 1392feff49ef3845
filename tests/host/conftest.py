# ============================================================================
# conftest.py : import path of the host tests
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
