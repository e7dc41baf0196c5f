#!/usr/bin/env python3
"""Parse every reStructuredText file under doc/ and fail on any warning, error or placeholder."""

import argparse
import glob
import io
import os
import re
import sys
import tempfile

try:
    import docutils
    import docutils.core
    import docutils.nodes
    from docutils.parsers.rst import Directive, directives, roles
except ImportError:
    print("check_docs: docutils is not installed (Debian python3-docutils or PyPI docutils)")
    sys.exit(2)

# Figures and sections that a later run still has to fill in
PLACEHOLDER = re.compile(r"\b(RESULT_\w*|REQUESTS_THAT_MEET|TODO|TBD|FIXME)\b")
INCLUDE = re.compile(r"^\s*\.\.\s+include::\s*(\S+)", re.M)


# Sphinx constructs
#
# Sphinx is not installed, so its toctree directive and :doc: role are registered here. Both
# record their targets, and the targets are checked against the files on disk after parsing.

class Context:
    doc_root = ""
    current = ""
    toctree_entries = []
    doc_refs = []


class TocTree(Directive):
    has_content = True
    option_spec = {
        "maxdepth": directives.nonnegative_int,
        "glob": directives.flag,
        "hidden": directives.flag,
        "caption": directives.unchanged,
        "numbered": directives.unchanged,
        "titlesonly": directives.flag,
        "includehidden": directives.flag,
        "name": directives.unchanged,
    }

    def run(self):
        for line in self.content:
            entry = line.strip()
            if not entry:
                continue
            match = re.match(r".*<(.+)>$", entry)
            if match:
                entry = match.group(1)
            Context.toctree_entries.append(
                (Context.current, self.lineno, entry, "glob" in self.options))
        return []


def doc_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    match = re.match(r".*<(.+)>$", text, re.S)
    target = match.group(1) if match else text
    Context.doc_refs.append((Context.current, lineno, target.strip()))
    return [docutils.nodes.inline(rawtext, text)], []


directives.register_directive("toctree", TocTree)
roles.register_local_role("doc", doc_role)


def resolve_doc(current, target):
    """Sphinx document name to a path: relative to the document, or to the root with a slash."""
    if target.startswith("/"):
        base = Context.doc_root
        target = target.lstrip("/")
    else:
        base = os.path.dirname(current)
    return os.path.normpath(os.path.join(base, target))


def included_files(paths):
    included = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        for target in INCLUDE.findall(text):
            full = os.path.normpath(os.path.join(os.path.dirname(path), target))
            included.setdefault(full, []).append(path)
    return included


def parse(path, problems):
    stream = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "file_insertion_enabled": True,
        "raw_enabled": False,
        "input_encoding": "utf-8",
        "_disable_config": True,
    }
    Context.current = path
    with open(path, encoding="utf-8") as handle:
        source = handle.read()
    try:
        tree = docutils.core.publish_doctree(source, source_path=path,
                                             settings_overrides=settings)
    except Exception as error:  # a crash of the parser is a failure, never a pass
        problems.append(f"{path}: parser stopped: {error}")
        return None
    reported = 0
    lines = stream.getvalue().splitlines()
    for number, line in enumerate(lines):
        if re.search(r"\((WARNING|ERROR|SEVERE)/[234]\)", line):
            # the reason of a table or include error is on the next line
            detail = lines[number + 1].strip() if number + 1 < len(lines) else ""
            if detail and not re.search(r"\((INFO|WARNING|ERROR|SEVERE)/\d\)", detail):
                line = f"{line} {detail}"
            problems.append(line)
            reported += 1
    # An included file whose title style ranks as the page title splits the page into several
    # top-level sections, which docutils accepts silently.
    if not tree.children or not isinstance(tree.children[0], docutils.nodes.title):
        top = [node for node in tree.children if isinstance(node, docutils.nodes.section)]
        names = ", ".join(node.next_node(docutils.nodes.title).astext() for node in top[:4])
        problems.append(f"{path}: the page has no single top-level title ({names})")
    # a message kept in the tree but never written out is still a problem
    if not reported:
        for message in tree.traverse(docutils.nodes.system_message):
            if message["level"] >= 2:
                problems.append(f"{message.get('source', path)}:{message.get('line', '?')}: "
                                f"{message.astext().splitlines()[0]}")
    return tree


def check(doc_root):
    doc_root = os.path.normpath(doc_root)
    Context.doc_root = doc_root
    Context.toctree_entries = []
    Context.doc_refs = []
    problems = []

    paths = sorted(glob.glob(os.path.join(doc_root, "**", "*.rst"), recursive=True))
    if not paths:
        return [f"{doc_root}: no .rst files found"], 0

    # placeholders, in every file as written
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                for match in PLACEHOLDER.finditer(line):
                    problems.append(f"{path}:{number}: placeholder {match.group(1)}")

    # each included file is parsed in the document that includes it
    included = included_files(paths)
    for target, sources in sorted(included.items()):
        if not os.path.isfile(target):
            problems.append(f"{sources[0]}: include of missing file {target}")
        if len(sources) > 1:
            problems.append(f"{target}: included by more than one file: {', '.join(sources)}")
    roots = [path for path in paths if path not in included]

    for path in roots:
        parse(path, problems)

    # toctree and :doc: targets
    listed = set()
    for source, line, entry, is_glob in Context.toctree_entries:
        pattern = resolve_doc(source, entry)
        if is_glob:
            matches = sorted(glob.glob(pattern + ".rst"))
            if not matches:
                problems.append(f"{source}:{line}: toctree glob {entry} matches no document")
            listed.update(os.path.normpath(match) for match in matches)
        elif os.path.isfile(pattern + ".rst"):
            listed.add(pattern + ".rst")
        else:
            problems.append(f"{source}:{line}: toctree entry {entry} is not a document")
    for source, line, target in Context.doc_refs:
        if not os.path.isfile(resolve_doc(source, target) + ".rst"):
            problems.append(f"{source}:{line}: :doc: target {target} is not a document")

    # every document but the index must be reachable, as Sphinx requires
    index = os.path.join(doc_root, "index.rst")
    if index not in paths:
        problems.append(f"{doc_root}: no index.rst")
    for path in roots:
        if path != index and path not in listed:
            problems.append(f"{path}: not in any toctree and not included")
    for source, line, entry, _ in Context.toctree_entries:
        if resolve_doc(source, entry) + ".rst" in included:
            problems.append(f"{source}:{line}: toctree names {entry}, which is included")
    return list(dict.fromkeys(problems)), len(paths)


# Bad inputs that must each be caught
SELFTEST = {
    "good": ({"index.rst": "Index\n=====\n\n.. toctree::\n\n   a\n",
              "a.rst": "A\n=\n\nSee :doc:`index`.\n\n.. include:: part.rst\n",
              "part.rst": "==== ====\nx    y\n==== ====\n"}, None),
    "column overflow": ({"index.rst": "T\n=\n\n==== ====\nshort longer text\n==== ====\n"},
                        "Text in column margin"),
    "short list-table row": ({"index.rst": "T\n=\n\n.. list-table::\n\n   * - a\n     - b\n"
                                           "   * - c\n"}, "uniform two-level bullet list"),
    "unknown directive": ({"index.rst": "T\n=\n\n.. figure-table:: x\n"},
                          'Unknown directive type "figure-table"'),
    "missing include": ({"index.rst": "T\n=\n\n.. include:: gone.rst\n"}, "gone.rst"),
    "unknown role": ({"index.rst": "T\n=\n\nSee :docs:`x`.\n"}, 'Unknown interpreted text role "docs"'),
    "placeholder": ({"index.rst": "T\n=\n\nFigure RESULT_3.\n"}, "placeholder RESULT_3"),
    "toctree target": ({"index.rst": "T\n=\n\n.. toctree::\n\n   nothing\n"},
                       "toctree entry nothing is not a document"),
    "orphan page": ({"index.rst": "T\n=\n", "b.rst": "B\n=\n"}, "not in any toctree"),
    "second title": ({"index.rst": "T\n=\n\nS\n-\n\n.. include:: part.rst\n",
                      "part.rst": "P\n=\n\nText.\n"}, "no single top-level title"),
    "doc target": ({"index.rst": "T\n=\n\nSee :doc:`nothing`.\n"}, ":doc: target nothing"),
}


def selftest():
    failures = 0
    for name, (files, expected) in SELFTEST.items():
        with tempfile.TemporaryDirectory() as root:
            for relative, text in files.items():
                with open(os.path.join(root, relative), "w", encoding="utf-8") as handle:
                    handle.write(text)
            problems, _ = check(root)
        if expected is None:
            ok = not problems
        else:
            ok = any(expected in problem for problem in problems)
        print(f"selftest {name}: {'caught' if expected and ok else 'clean' if ok else 'MISSED'}")
        if not ok:
            failures += 1
            for problem in problems:
                print(f"  {problem}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("doc_root", nargs="?", default="doc")
    parser.add_argument("--selftest", action="store_true",
                        help="run the checker on bad inputs, each of which it must reject")
    args = parser.parse_args()

    if args.selftest:
        failures = selftest()
        print(f"{len(SELFTEST) - failures} passed, {failures} failed")
        return 1 if failures else 0

    problems, count = check(args.doc_root)
    for problem in problems:
        print(problem)
    print(f"check_docs: {count} files, {len(problems)} problems (docutils {docutils.__version__})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
