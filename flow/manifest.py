#!/usr/bin/env python3
"""Write the manifest of the hand-off views: each file's size and sha256,
with the commit and the run that made them."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

# view name by the end of its file name
VIEW_KINDS = [
    (".gds", "gds"), (".lef", "lef"), (".v", "netlist"),
    ("_SS.lib", "liberty_SS"), ("_TT.lib", "liberty_TT"), ("_FF.lib", "liberty_FF"),
    ("_SS.spef", "spef_SS"), ("_TT.spef", "spef_TT"), ("_FF.spef", "spef_FF"),
    ("_func.sdc", "sdc_func"), ("_shift.sdc", "sdc_shift"), ("track_usage.rpt", "track_usage"),
]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def view_kind(path):
    for ending, kind in VIEW_KINDS:
        if path.name.endswith(ending):
            return kind
    raise ManifestError(f"{path}: not a known view")


def git(root, *args):
    result = subprocess.run(["git", "-C", str(root), *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def manifest(root, run, views):
    """The manifest as a dictionary; every view must exist and hold data."""
    commit = git(root, "rev-parse", "HEAD").strip()
    # An untracked script can change the views as well as an edited one,
    # so untracked files (ignored ones aside) also make the tree dirty.
    changed = [line[3:] for line in git(root, "status", "--porcelain").splitlines()]
    entries = []
    kinds = set()
    for name in views:
        path = Path(name)
        if not path.is_file():
            raise ManifestError(f"{path} is missing")
        size = path.stat().st_size
        if size == 0:
            raise ManifestError(f"{path} is empty")
        kind = view_kind(path)
        if kind in kinds:
            raise ManifestError(f"two files for the view {kind}")
        kinds.add(kind)
        entries.append({"view": kind, "file": path.name, "bytes": size, "sha256": sha256(path)})
    absent = [kind for _, kind in VIEW_KINDS if kind not in kinds]
    if absent:
        raise ManifestError(f"no file for {' '.join(absent)}")
    return {
        "design": "trough_cpc",
        "run": run,
        "commit": commit,
        "dirty": bool(changed),
        "changed_files": changed,
        "views": entries,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        if not args.run.strip():
            raise ManifestError("the run has no name")
        record = manifest(args.root, args.run, args.views)
    except (OSError, ManifestError) as error:
        print(f"FAIL manifest: {error}")
        return 1
    Path(args.out).write_text(json.dumps(record, indent=2) + "\n")
    state = "dirty" if record["dirty"] else "clean"
    print(f"manifest: {len(record['views'])} views of run {record['run']} at {record['commit'][:12]} ({state}), in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
