"""Tables of the specification, found by the title of the section that holds them."""
import io

import docutils.core
import docutils.nodes


def section_rows(path, title, error):
    """Cell texts of the table in the one section called title, header row first.

    The document must parse without a warning. Every fault raises error with a message."""
    try:
        text = open(path).read()
    except OSError as e:
        raise error(f"cannot read {path}: {e.strerror}")
    warnings = io.StringIO()
    tree = docutils.core.publish_doctree(
        text, source_path=path,
        settings_overrides={"warning_stream": warnings, "report_level": 2, "halt_level": 5})
    if warnings.getvalue():
        raise error(f"{path} does not parse: {warnings.getvalue().strip()}")
    sections = [s for s in tree.findall(docutils.nodes.section)
                if s.next_node(docutils.nodes.title).astext() == title]
    if len(sections) != 1:
        raise error(f"{path}: expected one section '{title}', found {len(sections)}")
    table = sections[0].next_node(docutils.nodes.table)
    if table is None:
        raise error(f"{path}: section '{title}' has no table")
    return [[entry.astext() for entry in row.findall(docutils.nodes.entry)]
            for row in table.findall(docutils.nodes.row)]
