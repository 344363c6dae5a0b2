# ------------------------------------------------------------------------------
# test_vectors.py : committed vector files match the model
# ------------------------------------------------------------------------------

import importlib.util
from pathlib import Path

import pytest

from model.vectors import replay

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def load_generator(name="generate"):
    spec = importlib.util.spec_from_file_location(name, CASES / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# fade_hold has a generator of its own, which imports generate.py as a module
GENERATOR = load_generator()
FADE_GENERATOR = load_generator("generate_fade")
BUILDS = [(GENERATOR, c) for c in GENERATOR.CASES] + [(FADE_GENERATOR, c) for c in FADE_GENERATOR.CASES]
BUILD_IDS = [c.__name__ for _, c in BUILDS]


@pytest.mark.parametrize("generator, build", BUILDS, ids=BUILD_IDS)
def test_committed_vectors_are_current(generator, build, tmp_path):
    case = build()
    case.save(tmp_path)
    for suffix in (".vec", ".exp"):
        name = case.name + suffix
        committed = CASES / name
        assert committed.is_file(), f"{name} is missing, run tests/cases/{generator.__name__}.py"
        assert (tmp_path / name).read_text() == committed.read_text(), \
            f"{name} differs from the model, run tests/cases/{generator.__name__}.py"


@pytest.mark.parametrize("generator, name", [(g, c.__name__) for g, c in BUILDS], ids=BUILD_IDS)
def test_vector_file_replays_on_a_fresh_model(generator, name):
    # Reads only the files, so the format itself is checked, not the generator
    vec = (CASES / f"{name}.vec").read_text()
    exp = (CASES / f"{name}.exp").read_text().splitlines()
    assert vec.startswith(generator.HEADER) and exp[0] == generator.HEADER
    produced, mismatches = replay(vec)
    assert mismatches == []
    assert produced == [line for line in exp if not line.startswith("#")]


def test_no_stray_vector_files():
    names = {c.__name__ for _, c in BUILDS}
    found = {path.stem for path in CASES.glob("*.vec")} | {path.stem for path in CASES.glob("*.exp")}
    assert found == names
