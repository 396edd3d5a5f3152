import math

CAPTURE_LENGTH = 1024
WINDOW = 959
LAG_FIRST = 2
LAG_COUNT = 64
TERMS = 9
ENTRIES = 54
BREAKPOINTS = 257


# NUMBER FORMATS

def rhu(value, shift):
    """Round half up by an arithmetic right shift."""
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to the signed range of bits."""
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def usat(value, bits):
    """Clamp to the unsigned range of bits."""
    return min(max(value, 0), (1 << bits) - 1)


def to_signed(value, bits):
    """Read the low bits of value as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def narrow(accumulator, shift, bits=18):
    """Lane write-back: round, then saturate. The accumulator must fit 48 bits."""
    if sat(accumulator, 48) != accumulator:
        raise OverflowError(f"accumulator {accumulator} exceeds 48 bits")
    return sat(rhu(accumulator, shift), bits)


def gram_entry(i, j):
    """Entry number of G[i][j] (j <= i)."""
    return i * (i + 1) // 2 + j


# TRANSMIT PATH

def table_word(slope, value):
    """Pack a table word, slope in bits 31:16, value in bits 15:0."""
    return ((slope & 0xFFFF) << 16) | (value & 0xFFFF)


def identity_tables():
    """Three taps of 512 words, both pages holding the identity on tap 0."""
    tap0 = [table_word(256, ((index & 0xFF) - 128) * 256) for index in range(512)]
    return [tap0, [0] * 512, [0] * 512]


def transmit(samples, config, tables, page, bypass):
    """DAC code of each valid sample, and the low and high clip counts.

    config holds gain, bias, clip_lo and clip_hi as signed integers. tables
    holds three lists of 512 words (tap k, word page * 256 + index).
    """
    gain = config["gain"]
    bias = config["bias"]
    clip_lo = config["clip_lo"]
    clip_hi = config["clip_hi"]
    history = [0, 0, 0]
    codes = []
    count_lo = 0
    count_hi = 0
    for sample in samples:

        # scale, bias, clip
        scaled = sat(rhu(sample * gain, 14), 16)
        biased = sat(scaled + bias, 16)
        if biased < clip_lo:
            count_lo += 1
        if max(biased, clip_lo) > clip_hi:
            count_hi += 1
        clipped = min(max(biased, clip_lo), clip_hi)
        history = [clipped, history[0], history[1]]

        # table lookup and interpolation
        if bypass:
            total = clipped
        else:
            total = 0
            for tap in range(3):
                index = (history[tap] >> 8) + 128
                fraction = history[tap] & 0xFF
                word = tables[tap][page * 256 + index]
                value = to_signed(word, 16)
                slope = to_signed(word >> 16, 16)
                total += value + rhu(slope * fraction, 8)
        codes.append(usat(rhu(total, 3), 12))

    limit = (1 << 32) - 1
    return codes, min(count_lo, limit), min(count_hi, limit)


# ADC FRONT END

def adc_front(codes, offset, gain):
    """Corrected 12-bit sample of each ADC code."""
    return [usat(rhu((code - offset) * gain, 14), 12) for code in codes]


# ADAPTATION

def align(x, y):
    """Correlation at lags 2 .. 65 and the lag that wins."""
    corr = []
    for lag in range(LAG_FIRST, LAG_FIRST + LAG_COUNT):
        corr.append(sum((x[n] - 2048) * (y[n + lag] - 2048) for n in range(WINDOW)))
    best = max(corr)
    return corr, LAG_FIRST + corr.index(best)


def basis(x, y, delay):
    """Nine basis rows phi[3k + p - 1][n] and the reference xv[n]."""
    powers = []
    for n in range(-2, WINDOW):
        u1 = y[n + delay] << 5
        u2 = rhu(u1 * u1, 17)
        u3 = rhu(u2 * u1, 17)
        powers.append((u1, u2, u3))
    phi = [[powers[n + 2 - k][p] for n in range(WINDOW)] for k in range(3) for p in range(3)]
    reference = [x[n] << 5 for n in range(WINDOW)]
    return phi, reference


def accumulate(phi, reference):
    """The 45 Gram sums and 9 cross sums, in entry order."""
    gram = []
    for i in range(TERMS):
        for j in range(i + 1):
            gram.append(sum(a * b for a, b in zip(phi[i], phi[j])))
    for i in range(TERMS):
        gram.append(sum(a * b for a, b in zip(phi[i], reference)))
    return gram


def normalize(gram, diag_load):
    """Shared exponent and the 18-bit entries with the diagonal load added."""
    largest = max(gram)
    exponent = max(0, largest.bit_length() - 16)
    norm = [sat(rhu(entry, exponent), 18) for entry in gram]
    for i in range(TERMS):
        entry = i * (i + 3) // 2
        norm[entry] = sat(norm[entry] + diag_load, 18)
    return exponent, norm


def reciprocal(pivot):
    """Serial divider: mantissa r and its scale beta for a positive pivot."""
    beta = pivot.bit_length()
    return ((1 << (16 + beta)) // pivot + 1) >> 1, beta


def solve(norm):
    """LDL^T solve of the normalized system.

    W and L hold zero wherever the solve forms no value. The error code is 1
    for a pivot at or below zero, and the columns after it stay zero.
    """
    A = [[norm[gram_entry(max(i, j), min(i, j))] for j in range(TERMS)] for i in range(TERMS)]
    b = norm[45:54]
    W = [[0] * TERMS for _ in range(TERMS)]
    L = [[0] * TERMS for _ in range(TERMS)]
    D = [0] * TERMS
    r = [0] * TERMS
    beta = [0] * TERMS
    z = [0] * TERMS
    w = [0] * TERMS
    a = [0] * TERMS
    values = {"W": W, "D": D, "r": r, "beta": beta, "L": L, "z": z, "w": w, "a": a, "error": 0}

    # factorization, column by column
    for j in range(TERMS):
        for i in range(j, TERMS):
            accumulator = (A[i][j] << 12) - sum(L[i][k] * W[j][k] for k in range(j))
            W[i][j] = narrow(accumulator, 12)
        D[j] = W[j][j]
        if D[j] <= 0:
            values["error"] = 1
            return values
        r[j], beta[j] = reciprocal(D[j])
        for i in range(j + 1, TERMS):
            L[i][j] = narrow(W[i][j] * r[j], beta[j] + 3)

    # forward substitution
    for i in range(TERMS):
        z[i] = narrow((b[i] << 12) - sum(L[i][k] * z[k] for k in range(i)), 12)

    # diagonal
    for i in range(TERMS):
        w[i] = narrow(z[i] * r[i], beta[i] + 3)

    # back substitution
    for i in reversed(range(TERMS)):
        a[i] = narrow((w[i] << 12) - sum(L[k][i] * a[k] for k in range(i + 1, TERMS)), 12)

    return values


def tabulate(a):
    """Polynomial of each tap at the 257 breakpoints, and the 768 table words."""
    P = []
    words = []
    for tap in range(3):
        a1, a2, a3 = a[3 * tap], a[3 * tap + 1], a[3 * tap + 2]
        points = []
        for i in range(BREAKPOINTS):
            v = (i - 128) * 512
            h = narrow((a2 << 16) + a3 * v, 16)
            h = narrow((a1 << 16) + h * v, 16)
            points.append(narrow(h * v, 13))
        P.append(points)
        for i in range(256):
            words.append(table_word(sat(points[i + 1] - points[i], 16), sat(points[i], 16)))
    return P, words


def update(x, y, diag_load, lanes=4):
    """Run align, accumulate, normalize, solve and tabulate on 1,024 capture pairs.

    x and y are the captured DAC codes and corrected ADC samples. The result
    holds every intermediate value. error is 0, or 1 for a pivot at or below
    zero, in which case the values after the failing column stay zero and
    nothing is tabulated.
    """
    if len(x) != CAPTURE_LENGTH or len(y) != CAPTURE_LENGTH:
        raise ValueError("a capture holds 1,024 pairs")
    corr, delay = align(x, y)
    phi, reference = basis(x, y, delay)
    gram48 = accumulate(phi, reference)
    exponent, norm = normalize(gram48, diag_load)
    result = {
        "corr": corr,
        "delay": delay,
        "gram48": gram48,
        "exponent": exponent,
        "norm": norm,
        "passes": {"align": math.ceil(LAG_COUNT / lanes), "accumulate": math.ceil(ENTRIES / lanes)},
    }
    result.update(solve(norm))
    if result["error"]:
        result["P"] = None
        result["table_words"] = None
        return result
    result["P"], result["table_words"] = tabulate(result["a"])
    return result
