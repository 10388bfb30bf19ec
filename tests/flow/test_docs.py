"""Every document parses as reStructuredText without warnings, includes too."""
import io
from pathlib import Path

import docutils.core
import pytest

ROOT = Path(__file__).resolve().parents[2]
DOCUMENTS = sorted(p for p in (ROOT / "doc").glob("*.rst")
                   if p.name not in ("interface_pins.rst", "interface_registers.rst",
                                     "interface_collisions.rst"))


@pytest.mark.parametrize("path", DOCUMENTS, ids=lambda p: p.name)
def test_document_parses(path):
    warnings = io.StringIO()
    docutils.core.publish_doctree(
        path.read_text(), source_path=str(path),
        settings_overrides={"warning_stream": warnings, "report_level": 2, "halt_level": 5})
    assert warnings.getvalue() == "", warnings.getvalue()
