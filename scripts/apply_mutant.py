#!/usr/bin/env python3
"""Hand-made mutant of the RTL, applied to a copy."""

import argparse
import pathlib
import shutil
import sys


def read_case(path):
    """Read the case's settings and its line edits."""
    settings = {}
    edits = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if ":" not in line:
            sys.exit(f"FAIL apply_mutant: {path}:{number}: no 'key: value' in '{line}'")
        key, value = line.split(":", 1)
        key = key.strip()
        value = value.strip()
        if key == "file":
            edits.append({"file": value, "line": None, "from": None, "to": []})
        elif key in ("line", "from", "to"):
            if not edits:
                sys.exit(f"FAIL apply_mutant: {path}:{number}: '{key}' before any 'file'")
            if key == "line":
                edits[-1]["line"] = int(value)
            elif key == "from":
                edits[-1]["from"] = value
            else:
                edits[-1]["to"].append(value)
        else:
            settings[key] = value
    for edit in edits:
        if edit["line"] is None or edit["from"] is None or not edit["to"]:
            sys.exit(f"FAIL apply_mutant: {path}: an edit of {edit['file']} lacks line, from or to")
    return settings, edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("--setting", help="print one setting of the case and stop")
    arguments = parser.parse_args()

    settings, edits = read_case(arguments.case)
    if arguments.setting:
        if arguments.setting not in settings:
            sys.exit(f"FAIL apply_mutant: {arguments.case} has no '{arguments.setting}'")
        print(settings[arguments.setting])
        return

    # Copy the RTL, then edit the copy from the last line up so that line numbers hold
    root = pathlib.Path(__file__).resolve().parent.parent
    target = arguments.work / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(root / "rtl", target)
    for edit in sorted(edits, key=lambda item: (item["file"], -item["line"])):
        name = pathlib.Path(edit["file"])
        if name.parts[0] != "rtl":
            sys.exit(f"FAIL apply_mutant: {arguments.case}: {name} is not under rtl/")
        path = target / pathlib.Path(*name.parts[1:])
        lines = path.read_text().split("\n")
        index = edit["line"] - 1

        # Take the named line, or else the only line in the file with that text
        if index >= len(lines) or lines[index].strip() != edit["from"]:
            matches = [number for number, text in enumerate(lines) if text.strip() == edit["from"]]
            if len(matches) != 1:
                found = lines[index].strip() if index < len(lines) else "end of file"
                sys.exit(f"FAIL apply_mutant: {name}:{edit['line']} reads '{found}', the case expects '{edit['from']}' "
                         f"({len(matches)} other lines have it)")
            print(f"apply_mutant: {name}: the case's line {edit['line']} has moved to {matches[0] + 1}")
            index = matches[0]
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index : index + 1] = [indent + text for text in edit["to"]]
        path.write_text("\n".join(lines))
        print(f"apply_mutant: {name}:{index + 1}: '{edit['from']}' -> '{' '.join(edit['to'])}'")


if __name__ == "__main__":
    main()
