#!/usr/bin/env python3
# ===========================================================================
# manifest.py : checksums and origin of a hand-off folder
# ===========================================================================

import argparse
import datetime
import hashlib
import json
import platform
import subprocess
from pathlib import Path

LIST = "MANIFEST.sha256"
RECORD = "manifest.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--period", required=True, help="core clock period in ps")
    parser.add_argument("--source", action="append", default=[], help="NAME=PATH of a database it was made from")
    parser.add_argument("--target", required=True, help="make target of the run")
    args = parser.parse_args()

    folder = Path(args.dir)
    names = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name not in (LIST, RECORD))
    sums = {name: sha256(folder / name) for name in names}
    (folder / LIST).write_text("".join(f"{sums[name]}  {name}\n" for name in names))

    # The build folder is ignored by git, so a dirty tree means committed
    # files were changed or added.
    changed = git("status", "--porcelain", "--untracked-files=normal").splitlines()
    record = {
        "design": args.design,
        "revision": args.revision,
        "period_ps": float(args.period),
        "commit": git("rev-parse", "HEAD"),
        "describe": git("describe", "--always", "--dirty", "--tags"),
        "dirty": bool(changed),
        "changed_files": [line[3:] for line in changed],
        "run": {
            "target": args.target,
            "finished_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
            "host": platform.node(),
        },
        "sources": {},
        "files": sums,
    }
    for entry in args.source:
        name, path = entry.split("=", 1)
        record["sources"][name] = {"path": path, "sha256": sha256(path)}
    (folder / RECORD).write_text(json.dumps(record, indent=2) + "\n")
    print(f"{folder}: {len(names)} files, commit {record['describe']}")


if __name__ == "__main__":
    main()
