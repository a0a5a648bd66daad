#!/usr/bin/env python3
"""Render reStructuredText documents to HTML, output discarded, and fail on
any system message at warning level or above.

    render_docs.py FILE...

Each document is rendered on its own, from its own folder, so that its
includes and figures resolve as they would for a reader. A file that is
missing or unreadable fails, and so does a render that raises.
"""

import io
import os
import sys

try:
    import docutils
    import docutils.core
    import docutils.utils
except ImportError as error:
    print(f"FAIL docutils is not importable: {error}")
    sys.exit(2)

WARNING = 2


def render(path):
    """Return the messages at warning level or above of one document."""
    stream = io.StringIO()
    settings = {
        "report_level": WARNING,
        "halt_level": 5,
        "warning_stream": stream,
        "_disable_config": True,
        "input_encoding": "utf-8",
        "embed_stylesheet": False,
    }
    found = []

    def keep(message):
        if message["level"] >= WARNING:
            found.append(message)

    with open(path, encoding="utf-8") as handle:
        source = handle.read()
    full = os.path.abspath(path)
    here = os.getcwd()
    os.chdir(os.path.dirname(full))
    try:
        document = docutils.core.publish_doctree(
            source, source_path=full, settings_overrides=settings)
        docutils.core.publish_from_doctree(
            document, writer_name="html5", settings_overrides=settings)
    finally:
        os.chdir(here)
    lines = [line for line in stream.getvalue().splitlines() if line.strip()]
    levels = [node for node in document.findall(docutils.nodes.system_message)
              if node["level"] >= WARNING]
    return lines, len(levels)


def main(paths):
    if not paths:
        print("FAIL no documents given")
        return 2
    failed = 0
    for path in paths:
        try:
            lines, count = render(path)
        except Exception as error:  # a render that raises is a failure
            print(f"FAIL {path}: render raised {type(error).__name__}: {error}")
            failed += 1
            continue
        if lines or count:
            failed += 1
            print(f"FAIL {path}: {max(count, 1)} message(s) at warning level or above")
            for line in lines:
                print(f"  {line}")
        else:
            print(f"ok   {path}")
    print(f"docutils {docutils.__version__}: {len(paths) - failed} of {len(paths)} documents "
          f"rendered without a warning")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
