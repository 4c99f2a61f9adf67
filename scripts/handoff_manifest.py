#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.json"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def entry(path, name, commit):
    return {"path": name, "bytes": path.stat().st_size, "sha256": digest(path), "commit": commit}


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--references", nargs="*", default=[], help="repository files handed over by reference")
parser.add_argument("--patches", nargs="*", help="the ECO's patches that the views were built with")
args = parser.parse_args()

# the checkout's commit, marked when its files differ from it
described = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=40"],
                           capture_output=True, text=True)
if described.returncode != 0:
    sys.exit(f"handoff manifest: git describe failed: {described.stderr.strip()}")
commit = described.stdout.strip()

folder = Path(args.folder)
views = sorted(path for path in folder.rglob("*")
               if path.is_file() and path.name != MANIFEST and path.relative_to(folder).parts[0] != "work")
if not views:
    sys.exit(f"handoff manifest: no views in {folder}")
manifest = {
    "commit": commit,
    "files": [entry(path, path.relative_to(folder).as_posix(), commit) for path in views],
    "references": [entry(Path(name), name, commit) for name in args.references],
}
if args.patches is not None:
    if not args.patches:
        sys.exit("handoff manifest: --patches names no patch")
    manifest["patches"] = [{"path": name, "bytes": Path(name).stat().st_size, "sha256": digest(Path(name))}
                           for name in args.patches]
(folder / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
total = sum(item["bytes"] for item in manifest["files"])
patches = f", {len(args.patches)} patches" if args.patches else ""
print(f"handoff manifest: {len(views)} files, {total / 1e6:.1f} MB, {len(args.references)} references{patches}, commit {commit}")
