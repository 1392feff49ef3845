#!/usr/bin/python3
# ============================================================================
# tsa.py : host program of the telemetry sink analyzer
# ============================================================================

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tsa_host.cli import main  # noqa: E402

if __name__ == "__main__":
    try:
        status = main()
        sys.stdout.flush()
    except BrokenPipeError:
        # The reader of the output has gone (tsa.py ... | head), so the rest
        # of the output is dropped without a traceback.
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        status = 0
    sys.exit(status)
