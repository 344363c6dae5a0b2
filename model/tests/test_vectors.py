# ------------------------------------------------------------------------------
# test_vectors.py : committed vector files match the model
# ------------------------------------------------------------------------------

import importlib.util
from pathlib import Path

import pytest

from model.vectors import replay

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def load_generator():
    spec = importlib.util.spec_from_file_location("generate", CASES / "generate.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


GENERATOR = load_generator()


@pytest.mark.parametrize("build", GENERATOR.CASES, ids=[c.__name__ for c in GENERATOR.CASES])
def test_committed_vectors_are_current(build, tmp_path):
    case = build()
    case.save(tmp_path)
    for suffix in (".vec", ".exp"):
        name = case.name + suffix
        committed = CASES / name
        assert committed.is_file(), f"{name} is missing, run tests/cases/generate.py"
        assert (tmp_path / name).read_text() == committed.read_text(), \
            f"{name} differs from the model, run tests/cases/generate.py"


@pytest.mark.parametrize("name", [c.__name__ for c in GENERATOR.CASES])
def test_vector_file_replays_on_a_fresh_model(name):
    # Reads only the files, so the format itself is checked, not the generator
    vec = (CASES / f"{name}.vec").read_text()
    exp = (CASES / f"{name}.exp").read_text().splitlines()
    assert vec.startswith(GENERATOR.HEADER) and exp[0] == GENERATOR.HEADER
    produced, mismatches = replay(vec)
    assert mismatches == []
    assert produced == [line for line in exp if not line.startswith("#")]


def test_no_stray_vector_files():
    names = {c.__name__ for c in GENERATOR.CASES}
    found = {path.stem for path in CASES.glob("*.vec")} | {path.stem for path in CASES.glob("*.exp")}
    assert found == names
