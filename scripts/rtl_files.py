#!/usr/bin/env python3
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
WORD = re.compile(r"\b\w+\b")


def main():
    top, folders = sys.argv[1], sys.argv[2:]
    owner = {}
    kind = {}
    words = {}
    for folder in folders:
        for path in sorted(Path(folder).glob("*.sv")):
            text = COMMENT.sub(" ", path.read_text())
            words[path] = set(WORD.findall(text))
            for declared, name in DECLARATION.findall(text):
                owner.setdefault(name, path)
                kind[path] = declared
    if top not in owner:
        sys.exit(f"rtl_files: no module {top} in {' '.join(folders)}")

    needed = []
    pending = [owner[top]]
    while pending:
        path = pending.pop()
        if path in needed:
            continue
        needed.append(path)
        for name, other in owner.items():
            if other != path and name in words[path] and other not in needed:
                pending.append(other)

    packages = sorted(path for path in needed if kind[path] == "package")
    rest = sorted(path for path in needed if kind[path] != "package")
    print(" ".join(str(path) for path in packages + rest))


if __name__ == "__main__":
    main()
