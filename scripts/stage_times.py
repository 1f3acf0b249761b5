#!/usr/bin/env python3
"""Time and peak memory of each flow step, from the logs of a build.

Usage: stage_times.py LOG_DIR [LOG_DIR ...]

Every *.log in the folders that holds the line that GNU time writes at the end of an OpenROAD or Yosys step
("Elapsed time: ... Peak memory: NKB.") gives one row; memory is in GiB (2^30 bytes),
the unit in which the machine's 47.2 GiB is counted. A log without that line is listed as "no time line", and
the script exits with status 1 if no log has one, so that a missing or cut log is never read as a zero.
"""
import pathlib
import re
import sys

LINE = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. .*Peak memory: (\d+)KB")


def seconds(hours, minutes, secs):
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    rows = []
    missing = []
    for folder in argv[1:]:
        path = pathlib.Path(folder)
        if not path.is_dir():
            print(f"stage_times: no folder {folder}", file=sys.stderr)
            return 1
        for log in sorted(path.glob("*.log")):
            found = [LINE.search(line) for line in log.read_text(errors="replace").splitlines()]
            found = [match for match in found if match]
            if not found:
                missing.append(log.name)
                continue
            total = sum(seconds(*match.groups()[:3]) for match in found)
            peak = max(int(match.group(4)) for match in found)
            rows.append((log.stem, total, peak / 1024 / 1024))
    if not rows:
        print("stage_times: no log with a time line", file=sys.stderr)
        return 1
    print(f"{'step':32} {'time':>10} {'peak GiB':>8}")
    for name, total, peak in rows:
        minutes, secs = divmod(int(round(total)), 60)
        print(f"{name:32} {minutes:7d}:{secs:02d} {peak:8.1f}")
    for name in missing:
        print(f"{name:32} {'no time line':>19}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
