#!/usr/bin/env python3
# ============================================================================
# content_dates.py : repository file dates that follow their content
# ============================================================================

# Make compares dates, and a checkout dates every file at checkout time. The
# Makefile runs this script once as it is read, before make looks at any date,
# so that the dates of the repository's files stand for their content. The
# record in the build folder holds the hash, date and size of each file.
#
# - A file whose bytes equal the record gets the recorded date back. A fresh
#   checkout over a kept build folder, a date-only touch, and a branch switched
#   away and back without a make in between therefore rebuild nothing.
#   Touching an input no longer forces a stage, so use make -B or delete the
#   output.
# - A file whose bytes differ from the record, or that the record lacks,
#   keeps its own date, which is newer than every output when it was edited
#   after the last make. A changed file dated no later than the last make or
#   than the newest output (copied with its date kept, unpacked from an
#   archive, edited while a make ran) is dated now, so that whatever depends
#   on it rebuilds. Logs do not count as outputs here, because a running
#   stage writes its log all the time.
# - A file put back to an older content differs from the record and rebuilds
#   its dependants, although their outputs may already match it.
# - Without a record (first make, or a new build folder) no date is changed
#   and every file is recorded.
# - A build folder copied from another machine with its record and its dates
#   (cp -a, rsync -a, tar) agrees with a checkout of the same commit, because
#   the checkout takes the dates recorded there. Copied without its dates,
#   its outputs rebuild in part.
#
# Files under the build folder are neither hashed nor redated, so an output
# always ends newer than the inputs its recipe read. A restored date is one
# that make saw at an earlier make, and a raised date lies before any recipe
# of this make. An output that a recipe rewrites with the same bytes
# therefore keeps its new date, and its dependants rebuild at the next make.
# Putting its old date back would be wrong whenever the recipe ran because an
# input changed (a comment added to flow/synth.tcl leaves the netlist as it
# was). The output would again be older than that input and would be remade
# at every make, and which older date would be safe depends on the dependency
# graph, which only make knows. Leaving outputs alone also spares hashing
# gigabytes of databases, some of them still being written by a running stage.
#
# Prerequisites outside the repository and the build folder (the PDK under
# $(PLATFORM)) keep plain make dates. No recipe may write a repository file,
# since a rewrite with the same bytes would get its old date back.

import argparse
import fcntl
import hashlib
import json
import os
import stat
import subprocess
import sys
import time

RECORD = ".content_dates.json"
LOCK = ".content_dates.lock"
FORMAT = 1

# Source folders when the repository is not a git checkout
SOURCE_FOLDERS = ("rtl", "flow", "constraints", "designs", "scripts", "signoff", "tb", "tests", "model", "doc")
SOURCE_FILES = ("Makefile",)

# A recorded date closer than this to the time of the record is not trusted
# without hashing, because file systems keep dates coarser than nanoseconds
# and a file can be rewritten in the same tick with the same size.
RACY_NS = 2_000_000_000


def repository_files(root):
    try:
        listing = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
    except FileNotFoundError:
        listing = None
    if listing is not None and listing.returncode == 0:
        return [os.fsdecode(path) for path in listing.stdout.split(b"\0") if path]

    paths = [name for name in SOURCE_FILES if os.path.isfile(os.path.join(root, name))]
    for folder in SOURCE_FOLDERS:
        for directory, subfolders, names in os.walk(os.path.join(root, folder)):
            subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
            paths += [os.path.relpath(os.path.join(directory, name), root) for name in sorted(names)]
    return paths


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def newest_output_date(build):
    newest = 0
    for directory, subfolders, names in os.walk(build):
        for name in names:
            if name.startswith(".content_dates") or name.endswith(".log"):
                continue
            try:
                info = os.lstat(os.path.join(directory, name))
            except FileNotFoundError:
                continue
            if stat.S_ISREG(info.st_mode):
                newest = max(newest, info.st_mtime_ns)
    return newest


def read_record(path):
    try:
        with open(path) as stream:
            record = json.load(stream)
    except FileNotFoundError:
        return None
    except (OSError, ValueError) as error:
        print(f"content_dates: {path} unreadable ({error}), starting a new record", file=sys.stderr)
        return None
    if not isinstance(record, dict) or record.get("format") != FORMAT:
        print(f"content_dates: {path} has another format, starting a new record", file=sys.stderr)
        return None
    return record


def write_record(path, record):
    partial = path + ".partial"
    with open(partial, "w") as stream:
        json.dump(record, stream, indent=0, sort_keys=True)
        stream.write("\n")
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description="Set repository file dates from their recorded content.")
    parser.add_argument("--build", required=True, help="build folder that holds the record")
    parser.add_argument("--root", default=".", help="repository top, make's folder by default")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(os.path.join(root, args.build))
    os.makedirs(build, exist_ok=True)
    record_path = os.path.join(build, RECORD)

    # One make at a time, because CI starts several at once
    lock = os.open(os.path.join(build, LOCK), os.O_RDWR | os.O_CREAT, 0o644)
    fcntl.flock(lock, fcntl.LOCK_EX)

    record = read_record(record_path)
    known = record["files"] if record else {}
    trusted_before = record["written"] - RACY_NS if record else 0
    now = time.time_ns()

    files = {}
    restored = []
    changed = []
    for path in repository_files(root):
        full = os.path.join(root, path)
        if os.path.commonpath([full, build]) == build:
            continue
        try:
            info = os.lstat(full)
        except FileNotFoundError:
            continue
        if not stat.S_ISREG(info.st_mode):
            continue

        entry = known.get(path)
        if entry and entry[1:] == [info.st_mtime_ns, info.st_size] and entry[1] < trusted_before:
            files[path] = entry
            continue

        content = file_hash(full)
        if entry and entry[0] == content:
            if entry[1] != info.st_mtime_ns:
                os.utime(full, ns=(info.st_atime_ns, entry[1]))
                restored.append(path)
            files[path] = [content, entry[1], info.st_size]
        else:
            files[path] = [content, info.st_mtime_ns, info.st_size]
            if record:
                changed.append(path)

    # Changed files that are not newer than the last make and every output
    raised = []
    if changed:
        newest = max(record["written"], newest_output_date(build))
        for path in changed:
            if files[path][1] <= newest:
                date = max(now, newest + 1)
                full = os.path.join(root, path)
                os.utime(full, ns=(os.lstat(full).st_atime_ns, date))
                files[path][1] = date
                raised.append(path)

    write_record(record_path, {"format": FORMAT, "written": now, "files": files})
    os.close(lock)

    if restored:
        print(f"content_dates: {len(restored)} dates restored from content", file=sys.stderr)
    if raised:
        print(f"content_dates: {len(raised)} changed files dated now: {' '.join(raised[:5])}", file=sys.stderr)


if __name__ == "__main__":
    main()
