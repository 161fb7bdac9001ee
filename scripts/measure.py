#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure.py    run a command; write its wall time and peak memory
# ----------------------------------------------------------------------------
"""Usage: measure.py PREFIX COMMAND...

Runs COMMAND and writes PREFIX.seconds (wall time) and PREFIX.kbytes (the
largest resident set among the command and its waited-for descendants, from
getrusage). Exits with the command's status; on a failure neither file is
written, so a stage that failed leaves no figure behind.
"""
import os
import resource
import subprocess
import sys
import time


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    prefix, command = sys.argv[1], sys.argv[2:]
    os.makedirs(os.path.dirname(os.path.abspath(prefix)), exist_ok=True)
    start = time.monotonic()
    status = subprocess.call(command)
    seconds = round(time.monotonic() - start)
    if status != 0:
        sys.exit(status)
    kbytes = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    with open(prefix + ".seconds", "w") as out:
        out.write(f"{seconds}\n")
    with open(prefix + ".kbytes", "w") as out:
        out.write(f"{kbytes}\n")


if __name__ == "__main__":
    main()
