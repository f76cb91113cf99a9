#!/usr/bin/env python3
"""Checks the hand-off set of both levels and writes its manifest."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(str(ROOT) + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def git(*words):
    try:
        result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"FAIL  git {' '.join(words)}: {error}")
    return result.stdout


def signoff_run(level, layout, run, failures):
    report_path = Path(run) / "report.json"
    if not report_path.is_file():
        failures.append(f"no sign-off report of {level} in {shown(run)}, run signoff run signoff/{level}.toml first")
        return None
    try:
        report = json.loads(report_path.read_text())
        verdict, inputs, top = report["verdict"], report["inputs"], report["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"cannot read the sign-off report {shown(report_path)}: {error!r}")
        return None
    if top != level:
        failures.append(f"{shown(report_path)} is the sign-off of {top}, not of {level}")

    # The SPEF comes from the run's own extraction, so the run must have read the layout that is
    # handed off, or a newer layout would go out with the old parasitics.
    read = set(inputs.values())
    layout_files = {}
    for name in ("6_final.odb", "6_final.gds"):
        path = Path(layout) / name
        if not path.is_file():
            failures.append(f"no {name} of {level} in {shown(layout)}")
            continue
        layout_files[name] = sha256(path)
        if layout_files[name] not in read:
            failures.append(f"the sign-off run in {shown(run)} did not read {shown(path)}, so its SPEF belongs "
                            f"to another layout of {level}")

    failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
    line = f"SIGNOFF {verdict}"
    if failed:
        line += f", failed: {', '.join(failed)}"
    if report.get("not_run"):
        line += f", not run: {', '.join(report['not_run'])}"
    return {"report": report_path, "report_sha": sha256(report_path), "verdict": line, "layout": layout_files}


def table(rows, indent=""):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return [(indent + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off set")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LAYOUT", "SIGNOFF"),
                        help="a level, the results folder of its layout and the output folder of its sign-off run")
    parser.add_argument("--crossings", metavar="LOG", help="the ratio-crossing report's log, when handed off")
    parser.add_argument("--check", action="store_true", help="check the sources only, before they are copied")
    parser.add_argument("files", nargs="+", metavar="FILE=SOURCE", help="a file of the set and where it comes from")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    tree = f"uncommitted changes in {len(changes)} paths" if changes else "clean"

    # Sources and sign-off runs
    failures = []
    files = [pair.split("=", 1) for pair in args.files]
    for name, source in files:
        if not Path(source).is_file():
            failures.append(f"missing {shown(source)} for {name}")
    runs = {level: signoff_run(level, layout, run, failures) for level, layout, run in args.level}
    if failures:
        for failure in failures:
            print(f"FAIL  handoff: {failure}")
        sys.exit(1)
    if args.check:
        return

    lines = [
        "Lobsterpot-PHY hand-off manifest",
        "",
        "Plain text. The header names the commit and each level's layout database and sign-off run.",
        "Below it, each line gives a file of the set: its path in this folder, size in bytes, SHA-256",
        "and the file it was copied from.",
        "",
    ]
    lines += [f"commit: {commit}", f"working tree: {tree}"]
    for level, layout, run in args.level:
        found = runs[level]
        lines += ["", level]
        lines += table([
            ["layout", shown(Path(layout) / "6_final.odb"), found["layout"]["6_final.odb"]],
            ["sign-off run", shown(found["report"]), found["report_sha"]],
        ], "  ")
        lines.append(f"  {found['verdict']}")
    crossings = shown(args.crossings) if args.crossings else "not handed off"
    lines += ["", f"ratio-crossing report: {crossings}", ""]

    rows = [["file", "bytes", "sha256", "source"]]
    for name, source in files:
        copy = Path(args.handoff) / name
        if not copy.is_file():
            sys.exit(f"FAIL  handoff: {name} was not copied")
        rows.append([name, str(copy.stat().st_size), sha256(copy), shown(source)])
    lines += table(rows)

    manifest = Path(args.handoff) / "MANIFEST"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(files)} files, commit {commit[:7]}, working tree {tree}")


if __name__ == "__main__":
    main()
