#!/usr/bin/env python3
"""Parses every reStructuredText document and fails on any warning or error, or on a result left unfilled."""

import io
import re
import sys
from pathlib import Path

import docutils.core
import docutils.utils

ROOT = Path(__file__).resolve().parent.parent
DOCUMENTS = ["doc/specification.rst", "doc/interface.rst", "doc/pinout.rst", "doc/design_review.rst"]
# Text that stands in for a result not yet written, in any document, chapter, record or the README.
UNFILLED = re.compile(r"\b[A-Z0-9_]*PLACEHOLDER\b|\bTODO\b|\bTBD\b|@[A-Z0-9_]+@")
TEXT_FILES = ["doc/**/*.rst", "runs/*.md", "README.md"]


def problems(path):
    stream = io.StringIO()
    docutils.core.publish_doctree(
        path.read_text(), source_path=str(path),
        settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": stream})
    return stream.getvalue().strip()


def main():
    paths = [Path(arg) for arg in sys.argv[1:]] or [ROOT / name for name in DOCUMENTS]
    failed = 0
    for path in paths:
        if not path.exists():
            print(f"FAIL {path}: missing")
            failed += 1
            continue
        report = problems(path)
        if report:
            print(f"FAIL {path}:\n{report}")
            failed += 1
        else:
            print(f"PASS {path}")
    parsed_failures = failed
    if not sys.argv[1:]:
        texts = sorted({text for pattern in TEXT_FILES for text in ROOT.glob(pattern)})
        if not texts:
            print("FAIL no document found to search for unfilled results")
            failed += 1
        for text in texts:
            for number, line in enumerate(text.read_text().splitlines(), 1):
                if UNFILLED.search(line):
                    print(f"FAIL {text.relative_to(ROOT)}:{number}: unfilled result: {line.strip()}")
                    failed += 1
    print(f"documents: {len(paths) - parsed_failures} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
