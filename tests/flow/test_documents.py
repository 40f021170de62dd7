import io
from pathlib import Path

import docutils.core
import pytest

ROOT = Path(__file__).resolve().parents[2]
DOCUMENTS = sorted((ROOT / "doc").glob("*.rst"))


def problems(text):
    stream = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={"warning_stream": stream, "report_level": 2,
                                                            "halt_level": 5})
    return stream.getvalue()


def test_documents_exist():
    assert len(DOCUMENTS) >= 8


@pytest.mark.parametrize("path", DOCUMENTS, ids=lambda path: path.name)
def test_document_parses_cleanly(path):
    assert problems(path.read_text()) == ""


def test_broken_table_is_reported():
    table = "=====  ===\nA      B\n=====  ===\nlonger text  x\n=====  ===\n"
    assert "Malformed table" in problems(table)
