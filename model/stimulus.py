"""Range bins for the model tests and the testbench cases."""

import numpy as np

from mimo_dec_model import (CODE_ROWS, DOPPLER_BINS, LOCAL_RX, PHASES, SAMPLE_MAX, SAMPLE_MIN,
                            TRANSCEIVERS, WALSH, hadamard, rotate)

CUBE_SHAPE = (TRANSCEIVERS, LOCAL_RX, DOPPLER_BINS, 2, PHASES)


def leakage(amplitudes, transceiver, lag, rows=CODE_ROWS):
    """Doppler 0 vectors of one transceiver's four RX with leakage from its own four TX.

    amplitudes has shape (4 RX, 4 TX, 2 IQ). The capture starts lag chirps after
    the code, so capture phase p holds code phase (p + lag) mod 16 and the
    rotation Z[p] = Y[(p - lag) mod 16] puts the code back in order.
    """
    code = np.array([WALSH[rows[4 * transceiver + j]] for j in range(4)])     # (TX, phase)
    sent = np.einsum("rji,jp->rip", np.asarray(amplitudes, dtype=np.int64), code)
    return sent[..., (np.arange(PHASES) + lag) % PHASES]


def leakage_amplitudes(rng, low=1500, high=7000):
    magnitude = rng.integers(low, high + 1, size=(LOCAL_RX, 4, 2))
    sign = rng.choice([-1, 1], size=(LOCAL_RX, 4, 2))
    return magnitude * sign


def random_vectors(rng, count):
    """Vectors of mixed size, shape (count, 2 IQ, 16), so that some saturate and some do not."""
    limits = rng.choice([256, 4096, 32768], size=(count, 1, 1), p=[0.3, 0.3, 0.4])
    values = rng.integers(-32768, 32768, size=(count, 2, PHASES))
    return np.clip(values * limits // 32768, SAMPLE_MIN, SAMPLE_MAX)


def crafted_vectors():
    """Vectors whose decode hits rounding ties at every shift and saturation at both ends.

    A single phase of value v gives X = +-v on every row, so v = (2m + 1) 2^(s-1)
    is a tie at shift s with both signs. A constant vector keeps its shape under
    any rotation. A row's sign pattern at full scale sits at 524280, a tie at
    shift 4 that rounds up to 32768 and saturates, so it is placed at all 16
    rotations to meet every offset.
    """
    vectors = []
    ties = {1: [1, 3, 32767], 2: [2, 6, 10, 32766], 3: [4, 12, 20, 32764], 4: [8, 24, 40, 32760]}
    for s, values in ties.items():
        for k, v in enumerate(values):
            for sign in (1, -1):
                y = np.zeros((2, PHASES), dtype=np.int64)
                y[0, (3 * k + s) % PHASES] = sign * v
                y[1, (5 * k + 2 * s + 7) % PHASES] = -sign * v
                vectors.append(y)
    for value in (SAMPLE_MAX, SAMPLE_MIN):
        vectors.append(np.full((2, PHASES), value, dtype=np.int64))
    vectors.append(np.stack([np.full(PHASES, SAMPLE_MAX), np.full(PHASES, SAMPLE_MIN)]))
    for row in (5, 14):
        pattern = np.where(WALSH[row] > 0, SAMPLE_MAX, SAMPLE_MIN)
        for shift in range(PHASES):
            rotated = np.roll(pattern, shift)
            vectors.append(np.stack([rotated, SAMPLE_MAX + SAMPLE_MIN - rotated]))
    return np.array(vectors, dtype=np.int64)


def range_bin(rng, lags, crafted=True):
    """One range bin: random vectors, leakage at Doppler 0 with the given lags, crafted vectors."""
    cube = random_vectors(rng, TRANSCEIVERS * LOCAL_RX * DOPPLER_BINS).reshape(CUBE_SHAPE)
    for t in range(TRANSCEIVERS):
        noise = rng.integers(-64, 65, size=(LOCAL_RX, 2, PHASES))
        cube[t, :, 0] = leakage(leakage_amplitudes(rng), t, lags[t]) + noise
    if crafted:
        special = crafted_vectors()
        places = [(t, r, d) for d in range(1, DOPPLER_BINS) for t in range(TRANSCEIVERS)
                  for r in range(LOCAL_RX)]
        chosen = rng.permutation(len(places))[:len(special)]
        for vector, place in zip(special, chosen):
            cube[places[place]] = vector
    return cube


# Doppler 0 vectors that put the search's decision on a fine point

SEARCH_OFFSETS = PHASES // 2
SAMPLE_LIMIT = 32000
ATTEMPTS = 20
BIT_32 = 1 << 32


def exact_product(values, matrix):
    """Integer matrix product through floating point, which is exact below 2^53 and far faster."""
    product = np.asarray(values, dtype=np.float64) @ np.asarray(matrix, dtype=np.float64)
    assert np.all(np.abs(product) < 2.0 ** 52)
    return product.astype(np.int64)


def walsh_vectors(amplitudes, offset):
    """Vectors whose decode at the given offset is 16 times the amplitudes, row by row."""
    z = exact_product(amplitudes, WALSH)
    return z[..., (np.arange(PHASES) + offset) % PHASES]


def own_terms(vectors, transceiver, rows=CODE_ROWS):
    """I^2 + Q^2 of each own TX row at offsets 0-7, shape (..., 8 offsets, 4 TX).

    vectors has shape (..., 2 IQ, 16 phases).
    """
    own = [rows[j] for j in range(4 * transceiver, 4 * transceiver + 4)]
    phases = np.arange(PHASES)
    decode = np.concatenate([WALSH[own][:, (phases + offset) % PHASES].T
                             for offset in range(SEARCH_OFFSETS)], axis=1)
    x = exact_product(vectors, decode)
    x = x.reshape(x.shape[:-1] + (SEARCH_OFFSETS, 4))
    return np.sum(x ** 2, axis=-3)


def varying_tx(transceiver, rows=CODE_ROWS):
    """Own TX whose term changes with the offset; rows 0 and 1 give the same term at every offset."""
    return [j for j in range(4) if rows[4 * transceiver + j] > 1]


def outside(values, low, high):
    """How far each value lies outside [low, high]."""
    return np.maximum(low - values, 0) + np.maximum(values - high, 0)


def bit_32_distance(terms, wanted, margin=1 << 29):
    """How far each term lies from a value with bit 32 as wanted, margin bits inside."""
    low = terms % (2 * BIT_32)
    if wanted:
        return outside(low, BIT_32 + margin, 2 * BIT_32 - margin)
    return outside(low, margin, BIT_32 - margin)


def descend(rng, amplitudes, offset, cost, budget=300):
    """Integer steepest descent on the Walsh amplitudes at the offset until cost is 0.

    Every step tries each amplitude up and down by 1 to 1024 and keeps the best
    candidate. At a local minimum all amplitudes take a small random step. The
    cost is exact integer arithmetic, so the result is the same on every machine.
    """
    moves = []
    for iq in range(2):
        for k in range(PHASES):
            for size in (1, 4, 16, 64, 256, 1024):
                for sign in (1, -1):
                    move = np.zeros((2, PHASES), dtype=np.int64)
                    move[iq, k] = sign * size
                    moves.append(move)
    moves = np.array(moves)
    current = np.array(amplitudes, dtype=np.int64)
    score = cost(walsh_vectors(current, offset)[None])[0]
    for _ in range(budget):
        if score == 0:
            return walsh_vectors(current, offset)
        candidates = current[None] + moves
        scores = cost(walsh_vectors(candidates, offset))
        best = int(np.argmin(scores))
        if scores[best] < score:
            current = candidates[best]
            score = scores[best]
        else:
            current = current + rng.integers(-8, 9, size=current.shape)
            score = cost(walsh_vectors(current, offset)[None])[0]
    return None


def own_leakage(rng, transceiver, lag, low, high):
    """Walsh amplitudes at offset lag of one RX's leakage from its own four TX."""
    amplitudes = np.zeros((2, PHASES), dtype=np.int64)
    own = [CODE_ROWS[j] for j in range(4 * transceiver, 4 * transceiver + 4)]
    amplitudes[:, own] = rng.integers(low, high + 1, size=(2, 4)) * rng.choice([-1, 1], size=(2, 4))
    return amplitudes


def as_amplitudes(vectors, offset):
    """Walsh amplitudes at the offset nearest to the given vectors."""
    return hadamard(rotate(vectors, offset)) // PHASES


def precise_leakage(rng, transceiver, winner, rival):
    """Doppler 0 vector of one RX whose search decision hangs on bit 32 of the TX terms.

    At the winner every own TX term whose value depends on the offset has bit 32
    set, at the rival it is clear, and the winner leads the rival by 2^30 to
    3 2^30 and every other offset by 2^32 or more. Losing, setting or flipping
    bit 32 of one TX's term on all four RX then hands the search to the rival.
    We place the rival an odd number of offsets from the winner, because the
    descent seldom converges at an even distance (at 4 it never did).
    """
    varying = varying_tx(transceiver)
    others = [o for o in range(SEARCH_OFFSETS) if o not in (winner, rival)]

    def cost(vectors):
        terms = own_terms(vectors, transceiver)
        energies = terms.sum(axis=-1)
        total = np.maximum(np.abs(vectors).max(axis=(-2, -1)) - SAMPLE_LIMIT, 0) << 24
        total = total + bit_32_distance(terms[:, winner][:, varying], 1).sum(axis=-1)
        total = total + bit_32_distance(terms[:, rival][:, varying], 0).sum(axis=-1)
        total = total + outside(energies[:, winner] - energies[:, rival], 1 << 30, 3 << 30)
        total = total + np.maximum(energies[:, others] - energies[:, [winner]] + BIT_32, 0).sum(axis=-1)
        return total

    for _ in range(ATTEMPTS):
        start = own_leakage(rng, transceiver, winner, 3000, 5200)
        start += as_amplitudes(walsh_vectors(own_leakage(rng, transceiver, rival, 3000, 5200), rival),
                               winner)
        vectors = descend(rng, start, winner, cost)
        if vectors is not None:
            return vectors
    raise RuntimeError(f"no vector for transceiver {transceiver}, winner {winner}, rival {rival}")


def grouped_leakage(rng, transceiver, winner, decoys, rx):
    """Doppler 0 vector of one RX for a search that only the sum over all four RX decides.

    Every decoy offset but decoys[rx] leads the winner by 2^28 to 2^30, and
    decoys[rx] trails it by 2^32 or more, as does every other offset. Any proper
    subset of the four RX then misses some RX m and prefers decoys[m], while
    the full sum keeps the winner.
    """
    leading = [o for m, o in enumerate(decoys) if m != rx]
    trailing = [decoys[rx]] + [o for o in range(SEARCH_OFFSETS) if o != winner and o not in decoys]

    def cost(vectors):
        energies = own_terms(vectors, transceiver).sum(axis=-1)
        total = np.maximum(np.abs(vectors).max(axis=(-2, -1)) - SAMPLE_LIMIT, 0) << 24
        total = total + outside(energies[:, leading] - energies[:, [winner]], 1 << 28, 1 << 30).sum(axis=-1)
        total = total + np.maximum(energies[:, trailing] - energies[:, [winner]] + BIT_32, 0).sum(axis=-1)
        total = total + np.maximum((1 << 34) - energies[:, winner], 0)
        return total

    for _ in range(ATTEMPTS):
        vectors = walsh_vectors(own_leakage(rng, transceiver, winner, 2000, 3500), winner)
        for offset in leading:
            vectors = vectors + walsh_vectors(own_leakage(rng, transceiver, offset, 1500, 2500), offset)
        found = descend(rng, as_amplitudes(vectors, winner), winner, cost)
        if found is not None:
            return found
    raise RuntimeError(f"no vector for transceiver {transceiver}, winner {winner}, decoys {decoys}")


# Doppler 0 vectors whose search ends in an exact tie

def tied_leakage(rng, transceiver, winner, rival):
    """Doppler 0 vectors of one transceiver's four RX whose energies tie exactly at winner and rival.

    winner is the lower offset, so it wins the tie, and every other offset
    trails by 2^32 or more. Any change to one square that favours the rival
    by as little as 1 then hands it the search. The descent moves single
    samples, since a tie needs steps finer than the Walsh amplitudes give.
    """
    others = [o for o in range(SEARCH_OFFSETS) if o not in (winner, rival)]
    moves = []
    for rx in range(LOCAL_RX):
        for iq in range(2):
            for p in range(PHASES):
                for size in (1, 2, 5, 16, 128, 1024):
                    for sign in (1, -1):
                        move = np.zeros((LOCAL_RX, 2, PHASES), dtype=np.int64)
                        move[rx, iq, p] = sign * size
                        moves.append(move)
    moves = np.array(moves)

    def cost(vectors):
        energies = own_terms(vectors, transceiver).sum(axis=(-3, -1))
        total = np.abs(energies[..., winner] - energies[..., rival])
        total = total + np.maximum(energies[..., others] - energies[..., [winner]] + BIT_32, 0).sum(axis=-1)
        return total + (np.maximum(np.abs(vectors).max(axis=(-3, -2, -1)) - SAMPLE_LIMIT, 0) << 24)

    for _ in range(ATTEMPTS):
        current = np.array([walsh_vectors(own_leakage(rng, transceiver, winner, 3000, 5200), winner)
                            + walsh_vectors(own_leakage(rng, transceiver, rival, 2800, 5000), rival)
                            for _ in range(LOCAL_RX)])
        score = cost(current[None])[0]
        for _ in range(400):
            if score == 0:
                return current
            candidates = current[None] + moves
            scores = cost(candidates)
            best = int(np.argmin(scores))
            if scores[best] < score:
                current = candidates[best]
                score = scores[best]
            else:
                current = current + rng.integers(-3, 4, size=current.shape)
                score = cost(current[None])[0]
    raise RuntimeError(f"no tie for transceiver {transceiver}, winner {winner}, rival {rival}")


# Doppler 0 vectors whose search decision turns on bit 9 of the fourth own TX's Q

BIT_9 = 1 << 9


def own_rows(vectors, transceiver, rows=CODE_ROWS):
    """Own TX rows at every offset, shape (..., 2 IQ, 16 offsets, 4 TX); vectors has shape (..., 2 IQ, 16)."""
    own = [rows[j] for j in range(4 * transceiver, 4 * transceiver + 4)]
    phases = np.arange(PHASES)
    decode = np.concatenate([WALSH[own][:, (phases + offset) % PHASES].T for offset in range(PHASES)], axis=1)
    x = exact_product(vectors, decode)
    return x.reshape(x.shape[:-1] + (PHASES, 4))


def bit_9_energies(vectors, transceiver):
    """E(t, o) of each vector at offsets 0-15, and the same with Q bit 9 of the fourth TX forced to 1."""
    x = own_rows(vectors, transceiver)
    energies = np.sum(x ** 2, axis=(-3, -1))
    q = x[..., 1, :, 3]
    return energies, energies - q ** 2 + (q | BIT_9) ** 2


def bit_9_leakage(rng, transceiver, winner, rival):
    """Doppler 0 vector of one RX whose search decision hangs on Q bit 9 of the fourth own TX.

    The winner leads the rival by 2^14 to 2^22 and every other offset by 2^30 or
    more. With that bit forced to 1 the rival leads the winner, at either of
    the winner's two offsets, by 2^23 or more, so four such RX hand the search
    to the rival (or the rival plus 8).
    """
    others = [o for o in range(SEARCH_OFFSETS) if o not in (winner, rival)]

    def cost(vectors):
        energies, forced = bit_9_energies(vectors, transceiver)
        total = np.maximum(np.abs(vectors).max(axis=(-2, -1)) - SAMPLE_LIMIT, 0) << 24
        total = total + outside(energies[:, winner] - energies[:, rival], 1 << 14, 1 << 22)
        for held in (winner, winner + SEARCH_OFFSETS):
            total = total + np.maximum(forced[:, held] - forced[:, rival] + (1 << 23), 0)
        total = total + np.maximum(energies[:, others] - energies[:, [winner]] + (1 << 30), 0).sum(axis=-1)
        return total

    for _ in range(ATTEMPTS):
        start = own_leakage(rng, transceiver, winner, 3000, 5200)
        start += as_amplitudes(walsh_vectors(own_leakage(rng, transceiver, rival, 3000, 5200), rival), winner)
        vectors = descend(rng, start, winner, cost)
        if vectors is not None:
            return vectors
    raise RuntimeError(f"no vector for transceiver {transceiver}, winner {winner}, rival {rival}")
