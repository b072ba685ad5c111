#!/usr/bin/env python3
# usage: check_handoff.py write FOLDER [--root DIR] --file DESTINATION SOURCE RUN DATABASE[,DATABASE] ...
#        check_handoff.py check FOLDER [--root DIR]
import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MANIFEST = "MANIFEST.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def resolve(root, name):
    path = Path(name)
    return path if path.is_absolute() else root / path


def write(folder, root, records):
    files = []
    for destination, source, run, databases in records:
        view = folder / destination
        if not view.is_file():
            raise RuntimeError(f"no view {view}")
        for name in [source, *databases.split(",")]:
            if not resolve(root, name).is_file():
                raise RuntimeError(f"no {resolve(root, name)}")
        files.append({"path": destination, "size": view.stat().st_size, "sha256": sha256(view),
                      "source": source, "run": run, "databases": databases.split(",")})

    # uncommitted changes are listed, so that a view from a dirty checkout can be told apart
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {"commit": git("rev-parse", "HEAD").strip(), "uncommitted": changed,
                "written": time.strftime("%Y-%m-%d %H:%M:%S %z"), "files": files}
    (folder / MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"HANDOFF manifest: {len(files)} files, commit {manifest['commit'][:7]}"
          + (f", {len(changed)} files changed in the checkout" if changed else ""))


def check(folder, root):
    manifest = json.loads((folder / MANIFEST).read_text())
    files = manifest["files"]
    if not files:
        return ["the manifest lists no file"]
    problems = []
    listed = set()
    for entry in files:
        name = entry["path"]
        listed.add(name)
        view = folder / name
        if not view.is_file():
            problems.append(f"{name}: missing")
            continue
        if view.stat().st_size != entry["size"]:
            problems.append(f"{name}: {view.stat().st_size} bytes, the manifest says {entry['size']}")
        if sha256(view) != entry["sha256"]:
            problems.append(f"{name}: sha256 differs from the manifest")

        # A view must be no older than the file it was copied from, and
        # neither may be older than the databases they come from.
        view_time = view.stat().st_mtime_ns
        source = resolve(root, entry["source"])
        if not source.is_file():
            problems.append(f"{name}: no source {source} to judge its age by")
            continue
        if source.stat().st_mtime_ns > view_time:
            problems.append(f"{name}: older than its source {entry['source']}")
        for database in entry["databases"]:
            path = resolve(root, database)
            if not path.is_file():
                problems.append(f"{name}: no database {path} to judge its age by")
            elif path.stat().st_mtime_ns > min(view_time, source.stat().st_mtime_ns):
                problems.append(f"{name}: older than its database {database}")

    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and name != MANIFEST and name not in listed:
            problems.append(f"{name}: not in the manifest")
    return problems


def main():
    parser = argparse.ArgumentParser(description="hand-off manifest and its check")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--root", type=Path, default=PROJECT, help="where relative sources and databases lie")
    parser.add_argument("--file", nargs=4, action="append", default=[],
                        metavar=("DESTINATION", "SOURCE", "RUN", "DATABASES"))
    arguments = parser.parse_args()

    if arguments.action == "write":
        try:
            if not arguments.file:
                raise RuntimeError("no --file given")
            write(arguments.folder, arguments.root, arguments.file)
        except (OSError, RuntimeError) as error:
            print(f"HANDOFF FAIL: {error}")
            return 1
        return 0

    try:
        problems = check(arguments.folder, arguments.root)
        commit = json.loads((arguments.folder / MANIFEST).read_text())["commit"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"HANDOFF FAIL: the manifest {arguments.folder / MANIFEST} can't be read: {error!r}")
        return 1
    for problem in problems:
        print(f"HANDOFF {problem}")
    if problems:
        print(f"HANDOFF FAIL: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {arguments.folder}")
        return 1
    print(f"HANDOFF PASS: every view in {arguments.folder} matches the manifest of commit {commit[:7]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
