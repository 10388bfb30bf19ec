import random

import pytest

from npmodel import ecc
from reference import POSITIONS, flip, secded_encode

rng = random.Random(72)
WORDS = [0, (1 << 64) - 1, 0x0123_4567_89AB_CDEF] + [rng.getrandbits(64) for _ in range(40)]


def test_positions_of_data_bits():
    """Interface, Error-correcting code: data bits at the non-power-of-two positions 1 to 71."""
    assert len(POSITIONS) == 64
    assert POSITIONS[:6] == [3, 5, 6, 7, 9, 10]
    assert POSITIONS[-1] == 71


@pytest.mark.parametrize("data", WORDS)
def test_encode_matches_definition(data):
    """Interface, Error-correcting code: check bits c0 to c7 in [71:64], even parity."""
    word = ecc.encode(data)
    assert word == secded_encode(data)
    assert word & ((1 << 64) - 1) == data
    assert bin(word).count("1") % 2 == 0


def test_single_data_bit_checks():
    """Interface, Error-correcting code: data bit j feeds ci when its position has bit i set."""
    for j, position in enumerate(POSITIONS):
        word = ecc.encode(1 << j)
        checks = word >> 64 & 0x7F
        assert checks == position, f"data bit {j}"
        assert word >> 71 & 1 == (bin(position).count("1") + 1) % 2


def test_zero_word_is_valid():
    """Interface, Error-correcting code: the all-zero word is a valid codeword."""
    assert ecc.encode(0) == 0
    assert ecc.decode(0) == (0, "clean")
    assert ecc.syndrome(0) == (0, 0)


@pytest.mark.parametrize("data", WORDS)
def test_every_single_flip_corrected(data):
    """Interface, Error-correcting code: every single error is corrected."""
    word = secded_encode(data)
    for bit in range(72):
        assert ecc.decode(flip(word, bit)) == (data, "single"), f"bit {bit}"
        corrected, status = ecc.correct(flip(word, bit))
        assert (corrected, status) == (word, "single")


def test_syndrome_of_single_flips():
    """Interface, Error-correcting code: syndrome s and parity p of a single error."""
    word = secded_encode(rng.getrandbits(64))
    for j, position in enumerate(POSITIONS):
        assert ecc.syndrome(flip(word, j)) == (position, 1)
    for i in range(7):
        assert ecc.syndrome(flip(word, 64 + i)) == (1 << i, 1)
    assert ecc.syndrome(flip(word, 71)) == (0, 1)


@pytest.mark.parametrize("data", WORDS[:12])
def test_every_double_flip_detected(data):
    """Interface, Error-correcting code: p = 0 with s non-zero is a double error."""
    word = secded_encode(data)
    for first in range(72):
        for second in range(first + 1, 72):
            assert ecc.decode(flip(word, first, second))[1] == "double", (first, second)


def test_syndrome_past_71_is_double():
    """Interface, Error-correcting code: p = 1 with s > 71 is reported as a double error."""
    word = secded_encode(0x5555_AAAA_0F0F_F0F0)
    # positions 71, 9 and 3 give s = 77
    bad = flip(word, POSITIONS.index(71), POSITIONS.index(9), POSITIONS.index(3))
    assert ecc.syndrome(bad) == (77, 1)
    assert ecc.decode(bad)[1] == "double"
