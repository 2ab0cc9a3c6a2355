#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

MANIFEST = "manifest.json"


def digest(path):
    sha256 = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha256.update(chunk)
    return sha256.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder; the manifest is written into it")
    parser.add_argument("files", nargs="+", help="every file of the hand-off, in the order of the table")
    parser.add_argument("--database", required=True, help="the routed database that the views were written from")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--block", default="kyoton_spa", help="the cell that the views name")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    try:
        files = [Path(name) for name in arguments.files]
        outside = [str(path) for path in files if path.resolve().parent != folder.resolve()]
        if outside:
            raise ValueError(f"files outside {folder}: {', '.join(outside)}")
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise ValueError(f"missing: {', '.join(missing)}")
        named = {path.name for path in files} | {MANIFEST}
        stray = sorted(path.name for path in folder.iterdir() if path.name not in named)
        if stray:
            raise ValueError(f"{folder} holds files that are not part of the hand-off: {', '.join(stray)}")
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        database = Path(arguments.database)
        manifest = {
            "block": arguments.block,
            "commit": commit,
            "tree_clean": not changes,
            "tree_changes": changes,
            "written_utc": datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M"),
            "parameters": dict(entry.split("=", 1) for entry in arguments.parameter),
            "database": {"path": str(database), "size": database.stat().st_size, "sha256": digest(database)},
            "files": [{"name": path.name, "size": path.stat().st_size, "sha256": digest(path)} for path in files],
        }
    except (OSError, ValueError, RuntimeError) as error:
        print(f"MANIFEST FAIL: {error}")
        return 1

    (folder / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
    state = "clean tree" if manifest["tree_clean"] else f"{len(changes)} uncommitted changes"
    total = sum(entry["size"] for entry in manifest["files"])
    print(f"manifest: {len(files)} files, {total / 1e6:.1f} MB, commit {commit[:12]} ({state}), {folder / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
