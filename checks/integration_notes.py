#!/usr/bin/env python3
"""Holds the integration notes to the sections and tables that the hand-off needs."""

import argparse
import re
import sys
from pathlib import Path

from outcome import fail, verdict

NAME = "INTEGRATION NOTES"
REQUIRED = [
    "Outline",
    "Abstract and keep-outs",
    "Pins",
    "Supply",
    "Clocks",
    "Port budgets",
    "Resets",
    "Test",
    "Scan chains",
    "Shift and capture",
    "TAP and memory BIST",
    "Spare cells",
    "Hand-off files",
]
# caption start, and the section that must hold the table
TABLES = {
    "clock": ("Clock latency", "Clocks"),
    "chains": ("Scan chains", "Scan chains"),
}
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+])\1*$")
INCLUDE = re.compile(r"^\.\.\s+include::\s*(\S*)\s*$")
DIRECTIVE = re.compile(r"^\.\.\s+(\S+::|_|\||\[)")


def read(path, problems):
    try:
        return path.read_text(encoding="utf-8").splitlines()
    except FileNotFoundError:
        problems.append(f"{path} is missing")
    except (OSError, UnicodeDecodeError) as error:
        problems.append(f"{path} cannot be read ({error})")
    return None


def expand(path, problems, includes, stack=()):
    """The lines of a file with its includes in place."""
    lines = read(path, problems)
    if lines is None:
        return []
    result = []
    for line in lines:
        include = INCLUDE.match(line)
        if not include:
            result.append(line)
            continue
        if not include[1]:
            problems.append(f"{path}: an include names no file")
            continue
        target = (path.parent / include[1]).resolve()
        if target in stack or target == path:
            problems.append(f"{path}: {include[1]} includes itself")
            continue
        includes.append(target)
        result.extend(expand(target, problems, includes, stack + (path,)))
    return result


def content(lines):
    """Lines that carry text: no blank lines and no comments."""
    kept = []
    in_comment = False
    for line in lines:
        if in_comment and (not line.strip() or line[:1].isspace()):
            continue
        in_comment = False
        if not line.strip():
            continue
        if line.startswith("..") and not DIRECTIVE.match(line):
            in_comment = True
            continue
        kept.append(line)
    return kept


def sections(texts):
    """Title, start and end of every section, by its underline."""
    starts = []
    for index in range(len(texts) - 1):
        title, under = texts[index], texts[index + 1]
        if title.strip() and not title[:1].isspace() and UNDERLINE.match(under) and len(under) >= len(title.rstrip()):
            if not UNDERLINE.match(title):
                starts.append((title.strip(), index))
    found = []
    for number, (title, index) in enumerate(starts):
        end = starts[number + 1][1] if number + 1 < len(starts) else len(texts)
        found.append((title, index + 2, end))
    return found


def list_tables(texts):
    """Caption and number of data rows of every list table."""
    tables = []
    index = 0
    while index < len(texts):
        match = re.match(r"^\.\.\s+list-table::\s*(.*)$", texts[index])
        index += 1
        if not match:
            continue
        header_rows = 0
        rows = 0
        while index < len(texts) and (not texts[index].strip() or texts[index][:1].isspace()):
            option = re.match(r"^\s+:header-rows:\s*(\d+)\s*$", texts[index])
            if option:
                header_rows = int(option[1])
            elif re.match(r"^\s+\*\s+-", texts[index]):
                rows += 1
            index += 1
        tables.append((match[1].strip(), rows - header_rows))
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", required=True, help="integration notes, reStructuredText")
    arguments = parser.parse_args()

    notes = Path(arguments.notes)
    if not notes.is_file():
        fail(NAME, f"missing input {notes}")
    problems = []
    includes = []
    lines = expand(notes.resolve(), problems, includes)
    if not lines:
        fail(NAME, f"nothing read from {notes}: {'; '.join(problems) or 'the file is empty'}")

    results = []
    results.append(("includes", not problems, "; ".join(problems) or f"{len(includes)} include files read"))

    found = sections(lines)
    titles = [title for title, _, _ in found]
    for title in REQUIRED:
        count = titles.count(title)
        if count == 0:
            results.append((f"sections/{title}", False, "missing"))
            continue
        if count > 1:
            results.append((f"sections/{title}", False, f"appears {count} times"))
            continue
        _, start, end = found[titles.index(title)]
        body = content(lines[start:end])
        results.append((f"sections/{title}", bool(body), f"{len(body)} lines of text" if body else "empty"))

    for rule, (caption, section) in TABLES.items():
        if section not in titles:
            results.append((f"tables/{rule}", False, f"no section {section} to hold the table"))
            continue
        _, start, end = found[titles.index(section)]
        tables = [rows for title, rows in list_tables(lines[start:end]) if title.startswith(caption)]
        if not tables:
            results.append((f"tables/{rule}", False, f"no table '{caption} ...' in {section}"))
        elif len(tables) > 1:
            results.append((f"tables/{rule}", False, f"{len(tables)} tables '{caption} ...' in {section}"))
        else:
            results.append((f"tables/{rule}", tables[0] > 0, f"{tables[0]} rows in {section}" if tables[0] > 0
                            else f"the table '{caption} ...' in {section} has no rows"))

    failures = 0
    for rule, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {text}")
        failures += not ok
    return verdict(NAME, failures, f"{len(REQUIRED)} sections needed, {len(includes)} include files, {failures} rules failed")


if __name__ == "__main__":
    sys.exit(main())
