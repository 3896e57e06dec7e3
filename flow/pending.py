#!/usr/bin/env python3
"""usage: pending.py PENDING KEY[,KEY...] STATUS LOG [STATUS LOG ...]

Renews the rows of the given keys in the pending list from the logs of one
check, and exits 1 if anything in them failed.
"""

import os
import re
import sys


def main():
    pending, keys, runs = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
    if not runs or len(runs) % 2:
        sys.exit("give a status and a log for every run")

    misses = {key: [] for key in keys}
    failed = False
    for status, log in zip(runs[::2], runs[1::2]):
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        failed |= status != "0"
        for key in keys:
            found = re.findall(rf"^MISS {re.escape(key)} (.+)$", text, flags=re.M)
            misses[key].extend(found)
            # a check that stops before its verdict has failed too
            if not found and not re.search(rf"^PASS {re.escape(key)}\b", text, flags=re.M):
                errors = re.findall(r"^.*(?:FAIL|ERROR|No such file|error:|Error:).*$", text, flags=re.M)
                cause = errors[0].strip()[:160] if errors else f"{os.path.basename(log)} has no verdict, status {status}"
                reason = f"not measured, {cause}"
                if reason not in misses[key]:
                    misses[key].append(reason)

    # a revision's rows carry its name before the key
    prefix = os.environ.get("PENDING_PREFIX", "")
    names = {prefix + key for key in keys}
    rows = []
    if os.path.exists(pending):
        with open(pending) as handle:
            rows = [row for row in handle.read().splitlines() if not row.strip() or row.split()[0] not in names]
    for key in keys:
        if misses[key]:
            failed = True
            rows.append(f"{prefix + key:<23} {'; '.join(misses[key])}")
            print(f"pending: {rows[-1]}")
    if rows or os.path.exists(pending):
        with open(pending, "w") as handle:
            handle.write("".join(row + "\n" for row in rows))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
