#!/usr/bin/env python3
# =============================================================================
# eco_equivalence.py    Verdict of the ECO's equivalence run
# =============================================================================
"""Usage: eco_equivalence.py RUN_LOG

Passes on EQUIVALENT alone. INCONCLUSIVE, NOT-EQUIVALENT, a time-out or a
log without a verdict fails, with the points that the checker names.
"""

import re
import sys

log = open(sys.argv[1]).read()
if "Verdict: EQUIVALENT" in log:
    print("eco: equivalence EQUIVALENT")
    sys.exit(0)
verdict = re.search(r"Verdict: .*", log)
points = re.search(r"points that differ[^:]*: (.*)", log)
print("eco: FAIL equivalence " + (verdict.group(0) if verdict else "gave no verdict")
      + (f", points {points.group(1)[:400]}" if points else ""))
sys.exit(1)
