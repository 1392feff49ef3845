#!/usr/bin/python3
# ============================================================================
# tsa.py : host program of the telemetry sink analyzer
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tsa_host.cli import main  # noqa: E402

if __name__ == "__main__":
    sys.exit(main())
