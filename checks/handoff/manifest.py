#!/usr/bin/env python3
"""Write the hand-off folder's manifest: each view, the commit and the run."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError("git rev-parse HEAD failed: " + head.stderr.strip())
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if status.returncode != 0:
        raise RuntimeError("git status failed: " + status.stderr.strip())
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


# The sign-off run that judged this very layout, found by the DEF's hash. A
# missing or unreadable report stops the manifest.
def signoff_run(report, layout_hash):
    if not os.path.exists(report):
        raise RuntimeError(f"no sign-off report {report}: run the level's sign-off first, or name its "
                           "report with HANDOFF_SIGNOFF")
    with open(report) as handle:
        try:
            record = json.load(handle)
        except json.JSONDecodeError as error:
            raise RuntimeError(f"{report}: not JSON ({error})")
    if not isinstance(record.get("inputs"), dict) or not record.get("verdict"):
        raise RuntimeError(f"{report} gives no inputs or no verdict")
    judged = [path for path, value in record["inputs"].items() if value == layout_hash]
    if not judged:
        return f"{report} judged another layout"
    return f"{os.path.dirname(report)}, SIGNOFF {record['verdict']}, on this DEF as {judged[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the block the views describe")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="the layout run's folder")
    parser.add_argument("--layout", required=True, help="the finished DEF")
    parser.add_argument("--signoff", required=True, help="the sign-off's report.json")
    parser.add_argument("--checked", required=True, help="what checked the views")
    parser.add_argument("--view", action="append", required=True, help="FILE|MADE BY|LOG")
    options = parser.parse_args()

    try:
        revision = commit()
        layout_hash = digest(options.layout)
        judged = signoff_run(options.signoff, layout_hash)
        rows = []
        for entry in options.view:
            name, made_by, log = entry.split("|")
            path = os.path.join(options.folder, name)
            if not os.path.exists(log):
                raise RuntimeError(f"{name}: no log {log}")
            rows.append((name, digest(path)[:12], made_by, log))
    except (OSError, RuntimeError, ValueError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1

    width = max([24] + [len(name) + 1 for name, *_ in rows])
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"{options.top} hand-off",
        "",
        f"commit     {revision}",
        f"run        {options.run}, layout {os.path.basename(options.layout)} sha256 {layout_hash[:12]}",
        f"sign-off   {judged}",
        f"checked    {options.checked}",
        f"written    {made}",
        "",
        f"{'view':<{width}} {'sha256':<12}  {'made by':<52} log",
    ]
    lines += [f"{name:<{width}} {short:<12}  {made_by:<52} {log}" for name, short, made_by, log in rows]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.folder, "manifest.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
