#!/usr/bin/env python3
"""Write the manifest of a hand-off package: every file's sha256 and size, the checkout and the sign-off verdict.

The sign-off report must come from a whole run on the files of the package: every input that it records must have
the same sha256 now, and a package file given with --signed must be the very file that the report records.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option, errors):
    found = []
    for value in values or []:
        name, separator, source = value.partition("=")
        if not separator or not name or not source:
            errors.append(f"{option} {value!r}: expected NAME=PATH")
            continue
        found.append((name, source))
    return found


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def read_report(path, errors):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        errors.append(f"no sign-off report: {error}")
        return None
    for key in ("verdict", "inputs", "checks", "figures", "not_run"):
        if key not in report:
            errors.append(f"{path}: no {key!r} in the report")
            return None
    if report["not_run"]:
        errors.append(f"{path} is no whole sign-off: {len(report['not_run'])} checks not run "
                      f"({', '.join(report['not_run'][:6])}, ...)")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("package", help="folder of the package")
    parser.add_argument("--files", nargs="+", required=True, help="files that the package must hold")
    parser.add_argument("--report", required=True, help="report of the last whole sign-off (JSON)")
    parser.add_argument("--signed", action="append", metavar="NAME=INPUT",
                        help="package file that must be the input the report records")
    parser.add_argument("--made-from", action="append", metavar="NAME=INPUT",
                        help="package file made from an input that the report records")
    parser.add_argument("--same", action="append", metavar="NAME=PATH",
                        help="package file that must be identical to PATH, the copy that a check ran on")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    errors = []
    signed = dict(pairs(arguments.signed, "--signed", errors))
    made_from = dict(pairs(arguments.made_from, "--made-from", errors))
    same = pairs(arguments.same, "--same", errors)

    # package files, some of them in folders of their own
    files = {}
    for name in arguments.files:
        path = os.path.join(arguments.package, name)
        if os.path.isabs(name) or os.path.normpath(name) != name or name.startswith(".."):
            errors.append(f"{name} is not a plain path inside the package")
        elif not os.path.isfile(path):
            errors.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            errors.append(f"{path} is empty")
        else:
            files[name] = (sha256(path), os.path.getsize(path))
    output = os.path.relpath(arguments.output, arguments.package)
    for folder, _, names in os.walk(arguments.package):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), arguments.package)
            if relative not in arguments.files and relative != output:
                errors.append(f"{relative} is in the package but not among its files")
    for name in list(signed) + list(made_from) + [name for name, _ in same]:
        if name not in arguments.files:
            errors.append(f"{name} is not one of the package's files")

    # checks that ran on a copy
    for name, path in same:
        if name in files:
            if not os.path.isfile(path):
                errors.append(f"{path}, the copy that a check ran on, is missing")
            elif sha256(path) != files[name][0]:
                errors.append(f"{name} differs from {path}, which the check ran on")

    # sign-off
    report = read_report(arguments.report, errors)
    inputs = report["inputs"] if report else {}
    changed = []
    for path, recorded in sorted(inputs.items()):
        if not os.path.isfile(path):
            changed.append(f"{path} is missing")
        elif sha256(path) != recorded:
            changed.append(f"{path} has changed")
    if changed:
        errors.append(f"{arguments.report} was made on other files: " + "; ".join(changed))
    status = {}
    for name, source in signed.items():
        if source not in inputs:
            errors.append(f"{arguments.report} records no {source}")
        elif name in files and files[name][0] != inputs[source]:
            errors.append(f"{name} is not the {source} of the sign-off (sha256 {files[name][0][:12]} against "
                          f"{inputs[source][:12]})")
        status[name] = f"signed: the sign-off's {source}"
    for name, source in made_from.items():
        if source not in inputs:
            errors.append(f"{arguments.report} records no {source}")
        status.setdefault(name, f"made from the sign-off's {source}")

    # checkout
    try:
        commit = git("rev-parse", "HEAD").strip()
        subject = git("log", "-1", "--format=%s").strip()
        dirty = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        errors.append(f"no commit: {error}")
        commit, subject, dirty = "", "", []

    for error in errors:
        print(f"manifest: error: {error}")
    if errors:
        print(f"manifest FAILED: {len(errors)} error(s)")
        return 1

    checks = report["checks"]
    counts = {}
    for check in checks.values():
        counts[check.get("status", "unknown")] = counts.get(check.get("status", "unknown"), 0) + 1
    summary = ", ".join(f"{count} {state}" for state, count in sorted(counts.items()))
    with open(arguments.output, "w") as handle:
        handle.write("# generated by scripts/manifest.py; do not edit\n")
        handle.write("record\tname\tvalue\tbytes\tnote\n")
        handle.write(f"commit\tHEAD\t{commit}\t\t{subject}\n")
        note = f"{len(dirty)} paths changed or untracked: {' '.join(dirty)}" if dirty else "clean"
        handle.write(f"commit\ttree\t{'dirty' if dirty else 'clean'}\t\t{note}\n")
        handle.write(f"signoff\tverdict\t{report['verdict']}\t\t{arguments.report}, version "
                     f"{report.get('version', '?')}, checks {summary}\n")
        for path, recorded in sorted(inputs.items()):
            handle.write(f"signoff\tinput\t{recorded}\t\t{path}, unchanged\n")
        for name in sorted(checks):
            check = checks[name]
            items = check.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            handle.write(f"check\t{name}\t{check.get('status', 'unknown')}\t\t{passed} of {len(items)} items passed\n")
        for name, figure in report["figures"].items():
            value = figure.get("value") if isinstance(figure, dict) else figure
            handle.write(f"figure\t{name}\t{value}\t\t\n")
        for name in arguments.files:
            digest, size = files[name]
            note = status.get(name, "not recorded by the sign-off")
            handle.write(f"file\t{name}\t{digest}\t{size}\t{note}\n")
    unconfirmed = [name for name in arguments.files if name not in status]
    print(f"manifest: {len(files)} files, commit {commit[:12]} ({'dirty' if dirty else 'clean'}), "
          f"sign-off {report['verdict']} ({summary})")
    print(f"manifest: the sign-off records no sha256 of {len(unconfirmed)} files: {' '.join(unconfirmed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
