#!/usr/bin/env python3
"""Renders each reStructuredText file given to HTML with docutils, halting at
the first warning (docutils halt level 2), and prints one line per file: the
file and "clean", or the file, line and first line of the message that halted
it. Exits 1 if any file gave a warning or worse."""
import io
import sys

import docutils
import docutils.core
import docutils.utils

SETTINGS = {
    "halt_level": 2,            # warnings halt, as errors do
    "report_level": 2,
    "warning_stream": io.StringIO(),
    "traceback": True,          # raise the halting message to the caller
    "embed_stylesheet": False,
    "_disable_config": True,    # no docutils.conf of the user or the folder
}


def check(path):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    try:
        docutils.core.publish_string(text, source_path=path, writer_name="html5",
                                     settings_overrides=dict(SETTINGS))
    except docutils.utils.SystemMessage as message:
        # the first paragraph of the message, without the quoted source
        first = str(message).split("\n\n")[0]
        return " ".join(first.split())
    return None


def main(paths):
    failed = 0
    for path in paths:
        problem = check(path)
        if problem is None:
            print(f"docs-check: {path}: clean (docutils {docutils.__version__})")
        else:
            failed += 1
            print(f"docs-check: FAILED {problem}")
    return 1 if failed or not paths else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
