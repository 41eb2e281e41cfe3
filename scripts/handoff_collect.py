#!/usr/bin/env python3
# ============================================================================
# handoff_collect.py -- copy the hand-off files from the build
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_problems(report_path, project, build):
    """Inputs of a sign-off run that are gone or changed since."""
    try:
        with open(report_path) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return [f"{report_path}: no list of judged inputs ({error})"]
    if not inputs:
        return [f"{report_path}: no list of judged inputs"]
    problems = []
    for name, expected in sorted(inputs.items()):
        if name.startswith("build/"):
            path = os.path.join(build, name[len("build/"):])
        else:
            path = os.path.join(project, name)
        try:
            found = sha256(path)
        except OSError:
            problems.append(f"{name}: judged by {report_path}, now missing")
            continue
        if found != expected:
            problems.append(f"{name}: differs from the file that {report_path} judged")
    return problems


def main():
    parser = argparse.ArgumentParser(description="copy the hand-off files and fail on any missing, empty or stale one")
    parser.add_argument("--out", required=True, help="hand-off folder to fill")
    parser.add_argument("--project", required=True, help="checkout the build was made from")
    parser.add_argument("--build", required=True, help="build folder that build/ in a sign-off report stands for")
    parser.add_argument("--judged", action="append", default=[],
                        help="sign-off report.json whose inputs must be unchanged")
    parser.add_argument("--after", action="append", default=[],
                        help="layout result that every --fresh report must be newer than")
    parser.add_argument("--fresh", action="append", default=[],
                        help="pattern of hand-off names whose source must be newer than every --after file")
    parser.add_argument("files", nargs="+", metavar="DEST=SOURCE")
    args = parser.parse_args()

    problems = []

    # Destination and source pairs
    pairs = []
    for item in args.files:
        destination, separator, source = item.partition("=")
        if not separator or not destination or not source or os.path.isabs(destination) or ".." in destination.split("/"):
            problems.append(f"unreadable pair: {item}")
            continue
        pairs.append((destination, source))
    destinations = [destination for destination, _ in pairs]
    for destination in sorted({d for d in destinations if destinations.count(d) > 1}):
        problems.append(f"{destination}: named twice")

    # Layout results that the check reports must postdate
    newest = None
    for path in args.after:
        try:
            stamp = os.stat(path).st_mtime
        except OSError:
            problems.append(f"{path}: missing, so the reports' age cannot be judged")
            continue
        if newest is None or stamp > newest[0]:
            newest = (stamp, path)

    # Copies
    copied = 0
    for destination, source in pairs:
        try:
            size = os.stat(source).st_size
        except OSError:
            problems.append(f"{destination}: missing ({source})")
            continue
        if size == 0:
            problems.append(f"{destination}: empty ({source})")
            continue
        if newest and any(fnmatch.fnmatch(destination, pattern) for pattern in args.fresh):
            if os.stat(source).st_mtime < newest[0]:
                problems.append(f"{destination}: older than {newest[1]}, so it reports an earlier layout ({source})")
                continue
        target = os.path.join(args.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        copied += 1

    # Sign-off's inputs unchanged since it ran
    for report in args.judged:
        problems.extend(judged_problems(report, args.project, args.build))

    for problem in problems:
        print(f"HANDOFF {problem}")
    print(f"HANDOFF copied {copied} of {len(pairs)} files, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
