#!/usr/bin/env python3
"""Stand-in for nextpnr-ecp5 that writes a router2 case into its --log file line by line."""
import os
import sys
import time
from pathlib import Path

log = Path(sys.argv[sys.argv.index("--log") + 1])
case = Path(os.environ["FAKE_ROUTER_CASE"]).read_text().splitlines(True)
pause = float(os.environ.get("FAKE_ROUTER_PAUSE", "0.01"))

with log.open("w") as stream:
    for line in case:
        stream.write(line)
        stream.flush()
        if "iter=" in line:
            time.sleep(pause)

# A case that does not finish routing keeps running, as a router that does not converge.
if not any("Routing complete" in line for line in case):
    time.sleep(600)
