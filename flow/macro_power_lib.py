#!/usr/bin/env python3
# Counter macro Liberty without internal power

import argparse
import os
import sys
from pathlib import Path

GROUP = "internal_power"


def log(text):
    print(f"macro_power_lib: {text}", flush=True)


def fail(text):
    print(f"macro_power_lib: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def code_marks(text):
    """For each character, whether it is code (outside comments and strings)."""
    marks = bytearray(len(text))
    index = 0
    while index < len(text):
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ValueError(f"comment at offset {index} is never closed")
            index = end + 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise ValueError(f"string at offset {index} is never closed")
            index = end + 1
        else:
            marks[index] = 1
            index += 1
    return marks


def check_groups(text):
    """The number of groups; raises ValueError where braces or parentheses don't pair up."""
    marks = code_marks(text)
    depth = 0
    parentheses = 0
    groups = 0
    for index, character in enumerate(text):
        if not marks[index]:
            continue
        if character == "{":
            depth += 1
            groups += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"brace at line {text.count(chr(10), 0, index) + 1} closes no group")
        elif character == "(":
            parentheses += 1
        elif character == ")":
            parentheses -= 1
            if parentheses < 0:
                raise ValueError(f"parenthesis at line {text.count(chr(10), 0, index) + 1} opens nothing")
    if depth or parentheses:
        raise ValueError(f"{depth} groups and {parentheses} parentheses are left open at the end")
    return groups


def is_name(character):
    return character.isalnum() or character == "_"


def group_spans(text, name):
    """(start, end) of each group called name, whole lines where the group has them to itself."""
    marks = code_marks(text)
    spans = []
    start = text.find(name)
    while start >= 0:
        after = start + len(name)
        if marks[start] and not is_name(text[start - 1:start]) and not is_name(text[after:after + 1]):
            opening = after
            while opening < len(text) and text[opening] in " \t":
                opening += 1
            if text[opening:opening + 1] != "(":
                raise ValueError(f"{name} at line {text.count(chr(10), 0, start) + 1} has no ( after it")
            close = text.find(")", opening)
            brace = close + 1
            while brace < len(text) and text[brace] in " \t\r\n":
                brace += 1
            if close < 0 or text[brace:brace + 1] != "{":
                raise ValueError(f"{name} at line {text.count(chr(10), 0, start) + 1} is not a group")
            depth = 0
            end = brace
            while True:
                if end >= len(text):
                    raise ValueError(f"{name} at line {text.count(chr(10), 0, start) + 1} is never closed")
                if marks[end] and text[end] == "{":
                    depth += 1
                elif marks[end] and text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            end += 1

            # Take the group's own lines whole, so that no blank line is left
            line_start = text.rfind("\n", 0, start) + 1
            if text[line_start:start].strip() == "":
                start = line_start
            line_end = text.find("\n", end)
            if line_end >= 0 and text[end:line_end].strip() == "":
                end = line_end + 1
            spans.append((start, end))
            start = text.find(name, end)
        else:
            start = text.find(name, start + 1)
    return spans


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    parser = argparse.ArgumentParser(description="Write a copy of a macro's Liberty file with its internal power groups removed.")
    parser.add_argument("folder", type=Path, help="build folder for the copy")
    parser.add_argument("--lib", type=Path, default=platform / "lib/NLDM/fakeregfile_32x46.lib", help="Liberty file to copy")
    arguments = parser.parse_args()

    # Read the macro's view
    if not arguments.lib.is_file():
        fail(f"no Liberty file {arguments.lib}")
    text = arguments.lib.read_text()
    try:
        groups = check_groups(text)
        spans = group_spans(text, GROUP)
    except ValueError as error:
        fail(f"{arguments.lib}: {error}")
    if not spans:
        fail(f"{arguments.lib} has no {GROUP} group")
    log(f"{arguments.lib}: {groups} groups, {len(spans)} of them {GROUP}")

    # Cut the groups out and leave the rest as it is
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    copy = "".join(kept)

    # Check the copy before writing it
    try:
        left = check_groups(copy)
        remaining = group_spans(copy, GROUP)
    except ValueError as error:
        fail(f"the copy no longer parses: {error}")
    removed = groups - left
    if remaining or removed < len(spans):
        fail(f"the copy still has {len(remaining)} {GROUP} groups, or lost {removed} groups for {len(spans)}")

    arguments.folder.mkdir(parents=True, exist_ok=True)
    output = arguments.folder / arguments.lib.name
    output.write_text(copy)
    log(f"wrote {output}: {len(spans)} {GROUP} groups ({removed} groups with their tables) removed, {left} groups left")


if __name__ == "__main__":
    main()
