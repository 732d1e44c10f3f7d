import importlib.util
import os
import random
import shutil
import subprocess

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
MODEL_PATCH = os.path.join(ROOT, "eco", "llr_clipped_model.patch")
POSITIONS = 4608


def load_module(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def released():
    return load_module(os.path.join(ROOT, "model", "nnd_model.py"), "nnd_model_released")


@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    copy = tmp_path_factory.mktemp("patched")
    shutil.copytree(os.path.join(ROOT, "model"), copy / "model")
    with open(MODEL_PATCH) as patch:
        result = subprocess.run(["patch", "--no-backup-if-mismatch", "-s", "-p1", "-d", str(copy)],
                                stdin=patch, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return load_module(copy / "model" / "nnd_model.py", "nnd_model_clipped")


def bias_set(model, b2):
    weights = model.WeightSet()
    weights.b2 = b2
    return weights


# Hidden channels 0 and 1 carry A and -A at twice their value, so y = 2A - 1
# from one rail to the other.
def sample_set(model):
    weights = model.WeightSet()
    weights.w1[0][0][3] = 2
    weights.w1[1][0][3] = -2
    weights.w2[0][1] = 1
    weights.w2[1][1] = -1
    weights.b2 = -1
    return weights


def random_pass(seed):
    generator = random.Random(seed)
    return [[generator.randint(-32, 31) for _ in range(POSITIONS)] for _ in range(3)]


# BOUNDING OF SINGLE VALUES
# A value that equals a bound is not bounded, one beyond it is.

@pytest.mark.parametrize("difference, limit, expected", [
    (31, 0, False),
    (32, 0, True),
    (-32, 0, False),
    (-33, 0, True),
    (62, 0, True),
    (-63, 0, True),
    (0, 0, False),
    (31, 31, False),
    (-31, 31, False),
    (-32, 31, True),
    (32, 31, True),
    (5, 5, False),
    (-5, 5, False),
    (6, 5, True),
    (-6, 5, True),
    (0, 1, False),
    (1, 1, False),
    (-1, 1, False),
    (2, 1, True),
    (-2, 1, True),
])
def test_is_bounded(patched, difference, limit, expected):
    assert patched.is_bounded(difference, limit) is expected


@pytest.mark.parametrize("limit", range(1, 32))
def test_bounded_outside_limit(patched, limit):
    for difference in range(-63, 63):
        assert patched.is_bounded(difference, limit) == (abs(difference) > limit)


@pytest.mark.parametrize("limit", [-1, 32])
def test_limit_outside_field_refused(patched, limit):
    with pytest.raises(ValueError):
        patched.is_bounded(0, limit)


# FLAG OF A PASS
# y is saturated by its own rounding, so a first-iteration pass without a
# limit is never bounded, even at -32 and 31.

@pytest.mark.parametrize("b2, limit, llr, clipped", [
    (40, 0, 31, False),
    (-40, 0, -32, False),
    (-40, 31, -31, True),
    (31, 31, 31, False),
    (-31, 31, -31, False),
    (6, 5, 5, True),
    (5, 5, 5, False),
    (-6, 5, -5, True),
    (0, 1, 0, False),
])
def test_first_iteration_pass(patched, b2, limit, llr, clipped):
    zeros = [0] * POSITIONS
    values, flag = patched.detect_clipped(zeros, zeros, zeros, bias_set(patched, b2), 3, first=True, limit=limit)
    assert values == [llr] * POSITIONS
    assert flag is clipped


# y - E beyond the rails is bounded under LIMIT 0, at the rails it is not.
@pytest.mark.parametrize("b2, extrinsic, limit, llr, clipped", [
    (-10, 25, 0, -32, True),
    (-1, 31, 0, -32, False),
    (0, 31, 0, -31, False),
    (0, 31, 31, -31, False),
    (0, 31, 30, -30, True),
    (10, -21, 0, 31, False),
    (10, -22, 0, 31, True),
    (10, -30, 5, 5, True),
])
def test_pass_with_extrinsic(patched, b2, extrinsic, limit, llr, clipped):
    zeros = [0] * POSITIONS
    values, flag = patched.detect_clipped(zeros, zeros, [extrinsic] * POSITIONS, bias_set(patched, b2), 3,
                                          limit=limit)
    assert values == [llr] * POSITIONS
    assert flag is clipped


# A pass whose only bounded LLRs are its first four, or its last one.
@pytest.mark.parametrize("positions", [[0, 1, 2, 3], [POSITIONS - 1]])
def test_flag_from_single_positions(patched, positions):
    samples_a = [(n % 5) - 2 for n in range(POSITIONS)]
    for n in positions:
        samples_a[n] = 10
    zeros = [0] * POSITIONS
    trace = patched.detect_trace(samples_a, zeros, zeros, sample_set(patched), 3, first=True, limit=5)
    assert [n for n in range(POSITIONS) if trace["bounded"][n]] == positions
    assert trace["clipped"]
    assert all(trace["llr"][n] == 5 for n in positions)
    assert -5 in trace["llr"]
    quiet = patched.detect_trace(samples_a, zeros, zeros, sample_set(patched), 3, first=True, limit=0)
    assert not quiet["clipped"]


@pytest.mark.parametrize("limit", [0, 1, 5, 31])
def test_flag_follows_the_cut(patched, limit):
    samples_a, samples_b, extrinsic = random_pass(limit + 100)
    trace = patched.detect_trace(samples_a, samples_b, extrinsic, sample_set(patched), 3, limit=limit)
    high = limit if limit else 31
    low = -limit if limit else -32
    for n in range(POSITIONS):
        difference = trace["difference"][n]
        if trace["bounded"][n]:
            assert trace["llr"][n] == (high if difference > high else low)
        else:
            assert trace["llr"][n] == difference
    assert trace["clipped"] == any(trace["bounded"])
    assert trace["clipped"]


# The patch adds the flag and leaves every LLR as released.
@pytest.mark.parametrize("limit", [0, 7, 31])
def test_llrs_unchanged(released, patched, limit):
    samples_a, samples_b, extrinsic = random_pass(limit)
    for first in (False, True):
        expected = released.detect(samples_a, samples_b, extrinsic, sample_set(released), 3, first=first,
                                   limit=limit)
        values, _ = patched.detect_clipped(samples_a, samples_b, extrinsic, sample_set(patched), 3, first=first,
                                           limit=limit)
        assert values == expected
        assert patched.detect(samples_a, samples_b, extrinsic, sample_set(patched), 3, first=first,
                              limit=limit) == expected
