#!/usr/bin/env python3
"""Manifest of a hand-off folder: each file's SHA-256, the commit, the sign-off run it comes from and
the clock period that run signed off. With --index, the manifest of a release that holds several
such folders, one for each grade."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


INPUT = re.compile(r"^input (\w+) (\S+) sha256 ([0-9a-f]{64})$")
OUTPUT = re.compile(r"^output (\S+) sha256 ([0-9a-f]{64})$")
RESULT = re.compile(r"^result (\w+)$")


class CheckError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    try:
        return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"git {' '.join(args)} failed: {error}")


# A run that is open only on pending rows whose reason starts with 'tool:' is handed over, since
# the sign-off command itself is wrong there and the project's own check stands in.
def open_tool_items(report):
    found = []
    for check, result in report.get("checks", {}).items():
        if not isinstance(result, dict) or result.get("status") not in ("open", "fail", "error"):
            continue
        bad = [item for item in result.get("items", []) if item.get("status") != "pass"]
        if not bad:
            found.append((check, "-", ""))
        for item in bad:
            found.append((check, item.get("name", "-"), item.get("pending", "") if result.get("status") == "open" else ""))
    return found


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} is unreadable ({error})")
    for key in ("name", "version", "verdict", "inputs"):
        if not report.get(key):
            raise CheckError(f"{path} has no {key}")
    if report["verdict"] == "OPEN":
        open_items = open_tool_items(report)
        if not open_items:
            raise CheckError(f"{path} has the verdict OPEN with no open item")
        for check, item, reason in open_items:
            if not reason.startswith("tool:"):
                raise CheckError(f"{path} has {check}:{item} open for a reason that is not the tool's: {reason}")
    elif report["verdict"] != "PASS":
        raise CheckError(f"{path} has the verdict {report['verdict']}, not PASS")
    if report.get("not_run"):
        raise CheckError(f"{path} left out {', '.join(report['not_run'])}")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return path, report, stamp.strftime("%Y-%m-%dT%H:%M:%SZ"), digest(path)


def read_record(path):
    inputs = {}
    outputs = {}
    results = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if match := INPUT.match(line):
                role, name, sha = match.groups()
                if role in inputs:
                    raise CheckError(f"{path} records the {role} twice")
                inputs[role] = (name, sha)
            elif match := OUTPUT.match(line):
                outputs[match.group(1)] = match.group(2)
            elif match := RESULT.match(line):
                results.append(match.group(1))
    if any(result != "PASS" for result in results):
        raise CheckError(f"{path} gives the result {', '.join(results)}")
    return inputs, outputs


# An own check's record must give, for each role, the checksum of the file handed over, and
# the outputs that it lists beside itself must be the ones it wrote.
def judge_records(folder, judged):
    records = {}
    for item in judged:
        record, _, pair = item.partition(":")
        role, _, name = pair.partition("=")
        if not (record and role and name):
            raise CheckError(f"--judged {item} is not RECORD:ROLE=FILE")
        records.setdefault(record, []).append((role, name))
    lines = []
    for record, pairs in records.items():
        path = os.path.join(folder, record)
        inputs, outputs = read_record(path)
        for role, name in pairs:
            if role not in inputs:
                raise CheckError(f"{path} records no checksum of a {role}, so it is tied to no {name}")
            source, sha = inputs[role]
            if digest(os.path.join(folder, name)) != sha:
                raise CheckError(f"{path} judged {source} with sha256 {sha[:16]}, which differs from {name} of the hand-off")
        for name, sha in outputs.items():
            if digest(os.path.join(os.path.dirname(path), name)) != sha:
                raise CheckError(f"{os.path.join(os.path.dirname(path), name)} differs from what {path} records of it")
        lines.append((record, ", ".join(f"{role} {name}" for role, name in pairs)
                      + (f", {len(outputs)} outputs" if outputs else "")))
    return lines


def commit_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty, {len(changed)} changed or untracked paths" if changed else "clean"
    return commit, tree


def clock_period(report, path):
    period = report.get("figures", {}).get("period_clk_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        raise CheckError(f"{path} gives no clk period (figure period_clk_ns)")
    return float(period)


def manifest_header(path):
    header = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("# "):
                break
            key, _, value = line[2:].rstrip("\n").partition("\t")
            header[key] = value
    return header


def write_index(args):
    """Release manifest: each grade folder with its clock, sign-off run and manifest digest."""
    if os.path.exists(args.out):
        os.remove(args.out)
    rows = []
    try:
        commit, tree = commit_state()
        for folder in args.files:
            manifest = os.path.join(args.folder, folder, "MANIFEST.tsv")
            if not os.path.isfile(manifest):
                raise CheckError(f"{manifest} is missing")
            header = manifest_header(manifest)
            for key in ("release", "commit", "sign-off run", "clk period"):
                if key not in header:
                    raise CheckError(f"{manifest} has no line for {key}")
            if header["release"] != args.release:
                raise CheckError(f"{manifest} hands over release {header['release']}, not {args.release}")
            if header["commit"].split("\t")[0] != commit:
                raise CheckError(f"{manifest} was written at another commit")
            rows.append((folder, header["clk period"].split("\t")[0], header["sign-off run"].split("\t")[0],
                         digest(manifest)))
        present = {name for name in os.listdir(args.folder)} - {os.path.basename(args.out), os.path.basename(args.out) + ".new"}
        stale = sorted(present - set(args.files))
        if stale:
            raise CheckError(f"{args.folder} holds entries that are not grades of the release: {', '.join(stale)}")
    except (CheckError, OSError) as error:
        print(f"FAIL handoff: {error}")
        return 1
    with open(args.out + ".new", "w") as out:
        out.write(f"# release\t{args.release}\n")
        out.write(f"# commit\t{commit}\t{tree}\n")
        out.write("grade\tclk period\tsign-off run\tmanifest sha256\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"release {args.release}, commit {commit[:12]} ({tree}): " + ", ".join(f"{r[0]} at {r[1]}" for r in rows))
    print(f"PASS handoff: {len(rows)} grades in {args.folder}, listed in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--run", help="output folder of the whole sign-off run; not with --index")
    parser.add_argument("--signed", action="append", default=[], metavar="INPUT=FILE",
                        help="a file that must equal an input of the sign-off run; may be repeated")
    parser.add_argument("--judged", action="append", default=[], metavar="RECORD:ROLE=FILE",
                        help="an own check's record, whose checksum of ROLE must equal FILE's, both in the folder; "
                        "may be repeated")
    parser.add_argument("--release", required=True, help="release that the folder hands over")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--index", action="store_true",
                        help="write the release's manifest over the grade folders named as files, each with its own")
    parser.add_argument("files", nargs="+", help="files of the folder, relative to it; with --index, grade folders")
    args = parser.parse_args()
    if args.index:
        if args.run or args.signed or args.judged:
            parser.error("--index takes no --run, --signed or --judged: each grade folder's manifest names its own")
        return write_index(args)
    if not args.run:
        parser.error("--run is required for a grade folder")

    # a failed collection leaves no manifest behind
    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        report_path, report, stamp, report_digest = read_run(args.run)
        period = clock_period(report, report_path)

        # the hand-off must hold what the sign-off run judged
        for pair in args.signed:
            name, _, path = pair.partition("=")
            if name not in report["inputs"]:
                raise CheckError(f"{report_path} lists no input {name}")
            if digest(path) != report["inputs"][name]:
                raise CheckError(f"{path} differs from {name} as the sign-off run read it")

        listed = sorted(set(args.files))
        rows = []
        for name in listed:
            path = os.path.join(args.folder, name)
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
            rows.append((digest(path), os.path.getsize(path), name))

        manifest = os.path.relpath(args.out, args.folder)
        present = set()
        for root, _, names in os.walk(args.folder):
            for name in names:
                present.add(os.path.relpath(os.path.join(root, name), args.folder))
        stale = sorted(present - set(listed) - {manifest, manifest + ".new"})
        if stale:
            raise CheckError(f"{args.folder} holds files that are not part of the hand-off: {', '.join(stale[:5])}; "
                             "remove the folder and collect it again")

        judged = judge_records(args.folder, args.judged)

        commit, tree = commit_state()
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL handoff: {error}")
        return 1

    with open(args.out + ".new", "w") as out:
        out.write(f"# release\t{args.release}\n")
        out.write(f"# commit\t{commit}\t{tree}\n")
        out.write(f"# sign-off run\t{args.run}\tname {report['name']}\tversion {report['version']}\t"
                  f"verdict {report['verdict']}\n")
        if report["verdict"] == "OPEN":
            for check, item, reason in open_tool_items(report):
                out.write(f"# open on the tool\t{check}:{item}\t{reason}\n")
        out.write(f"# sign-off report\t{report_path}\tsha256 {report_digest}\twritten {stamp}\n")
        out.write(f"# clk period\t{period:.3f} ns\t{1000.0 / period:.0f} MHz at SS\n")
        for pair in args.signed:
            name, _, path = pair.partition("=")
            out.write(f"# signed input\t{name}\tsha256 {report['inputs'][name]}\n")
        for record, matched in judged:
            out.write(f"# own record\t{record}\t{matched}\n")
        out.write("sha256\tbytes\tfile\n")
        for sha, size, name in rows:
            out.write(f"{sha}\t{size}\t{name}\n")
    os.replace(args.out + ".new", args.out)

    print(f"release {args.release}, commit {commit[:12]} ({tree}), sign-off run {report['name']} {report['version']} "
          f"{report['verdict']} of {stamp}")
    print(f"PASS handoff: {len(rows)} files in {args.folder}, listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
