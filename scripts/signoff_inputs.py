#!/usr/bin/env python3
"""Sign-off report against the built files"""

import hashlib
import json
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: signoff_inputs.py REPORT FILE [FILE ...]")
        return 2
    report_path, files = sys.argv[1], sys.argv[2:]
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL signoff_inputs: cannot read {report_path}: {error}")
        return 1
    inputs = report.get("inputs", {})
    faults = []
    for path in files:
        if path not in inputs:
            faults.append(f"{path} is not among the run's inputs")
            continue
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            faults.append(f"cannot read {path}: {error}")
            continue
        if digest.hexdigest() != inputs[path]:
            faults.append(f"{path} changed since the run")
    verdict = report.get("verdict", "none")
    if faults:
        print(f"FAIL signoff_inputs: {report_path} (verdict {verdict}): " + "; ".join(faults))
        return 1
    print(f"PASS signoff_inputs: {report_path} (verdict {verdict}) was made on {', '.join(files)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
