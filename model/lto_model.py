# ----------------------------------------------------------------------------
# lto_model.py  Bit-exact model of one lto pass
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------
UNKNOWNS       = 32
RX_TAPS        = 31
CURSORS        = 32
G_LENGTH       = 62
TX_TAPS        = 4
TX_ITERATIONS  = 4
WINDOWS        = 8
WINDOW_SAMPLES = 2048
NOISE_START    = 32
ROUNDS         = 3

MANTISSA_LIMIT = 1 << 23
ACC_LIMIT      = 1 << 47
DOT_LIMIT      = 1 << 49
EXPONENT_LIMIT = 1 << 9
SAT48          = (1 << 47) - 1
ERROR_CLAMP    = 131071
GUARD          = 5
H_HEADROOM     = 8

STATUS_DONE    = 1 << 1
STATUS_DIVZERO = 1 << 2
STATUS_TAPSAT  = 1 << 3
STATUS_ABORTED = 1 << 4

KIND_RX_TAPS = 0
KIND_TX      = 1
KIND_END     = 2


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def check_mantissa(m):
    assert -MANTISSA_LIMIT <= m < MANTISSA_LIMIT, f"mantissa {m} outside 24 bits"


def check_exponent(e):
    assert -EXPONENT_LIMIT <= e < EXPONENT_LIMIT, f"exponent {e} outside 10 bits"


def leading_sign_bits(m):
    check_mantissa(m)
    return 23 - (m if m >= 0 else ~m).bit_length()


def headroom(mantissas):
    return min((leading_sign_bits(m) for m in mantissas), default=23)


def shift(x, k):
    return x >> k if k >= 0 else x << -k


def saturate(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high), not low <= x <= high


def round_scaled(m, e, f):
    k = e + f
    if k >= 0:
        return m << k
    return (m + (1 << (-k - 1))) >> -k


def accumulate(pairs):
    acc = 0
    for a, b in pairs:
        acc += (a * b) >> GUARD
        assert -ACC_LIMIT <= acc < ACC_LIMIT, "48-bit accumulator overflow"
    return acc


def to_unsigned(x, bits):
    assert -(1 << (bits - 1)) <= x < (1 << bits)
    return x & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# BFP objects
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Scalar:
    m: int
    e: int

    def __post_init__(self):
        check_mantissa(self.m)
        check_exponent(self.e)

    def value(self):
        return self.m * 2.0 ** self.e


ONE       = Scalar(1 << 22, -22)
MINUS_ONE = Scalar(-(1 << 22), -22)
ZERO      = Scalar(0, 0)


class Vector:
    __slots__ = ("m", "e", "head")

    def __init__(self, mantissas, exponent):
        self.m = list(mantissas)
        self.e = exponent
        check_exponent(exponent)
        self.head = headroom(self.m)

    def copy(self):
        return Vector(self.m, self.e)

    def is_zero(self):
        return not any(self.m)

    def values(self):
        return np.array(self.m, dtype=float) * 2.0 ** self.e


class Matrix:
    __slots__ = ("m", "e", "head", "size")

    def __init__(self, rows, exponent):
        self.m = [list(row) for row in rows]
        self.e = exponent
        self.size = len(rows)
        check_exponent(exponent)
        self.head = min(headroom(row) for row in self.m)

    def values(self):
        return np.array(self.m, dtype=float) * 2.0 ** self.e

    def words(self, lanes):
        groups = -(-self.size // lanes)
        image = []
        for group in range(groups):
            for column in range(self.size):
                word = 0
                for lane in range(lanes):
                    row = lanes * group + lane
                    if row < self.size:
                        word |= to_unsigned(self.m[row][column], 24) << (24 * lane)
                image.append(word)
        return image


def padded_length(size, lanes):
    return lanes * -(-size // lanes)


def zero_vector(size, lanes, exponent=0):
    return Vector([0] * padded_length(size, lanes), exponent)


def padded_vector(mantissas, exponent, lanes):
    values = list(mantissas)
    values += [0] * (padded_length(len(values), lanes) - len(values))
    return Vector(values, exponent)


@dataclass
class Flags:
    divzero: bool = False
    tapsat: bool = False
    clamped_quotients: int = 0
    saturated_entries: int = 0


@dataclass
class OpCount:
    matvec: int = 0
    dot: int = 0
    divide: int = 0
    update: int = 0
    copy: int = 0
    product_left_shifts: int = 0


# ----------------------------------------------------------------------------
# BFP operations
# ----------------------------------------------------------------------------
def store_shift(head_a, head_b, wide=False):
    return max(0, (24 if wide else 23) - head_a - head_b)


def normalize_scalar(d, exponent):
    assert -DOT_LIMIT <= d < DOT_LIMIT, "dot product outside 50 bits"
    if d == 0:
        return ZERO
    redundant = 49 - (d if d >= 0 else ~d).bit_length()
    if redundant >= 26:
        m = d << (redundant - 26)
    else:
        m = d >> (26 - redundant)
    return Scalar(m, exponent + 26 - redundant)


def matvec(matrix, vector, lanes, ops):
    ops.matvec += 1
    size = matrix.size
    s = store_shift(matrix.head, vector.head)
    out = [0] * padded_length(size, lanes)
    operand = vector.m[:size]
    for row in range(size):
        acc = accumulate(zip(matrix.m[row], operand))
        out[row] = acc >> s
        check_mantissa(out[row])
    return Vector(out, matrix.e + vector.e + GUARD + s)


def dot(a, b, lanes, ops):
    ops.dot += 1
    assert len(a.m) == len(b.m) and len(a.m) % lanes == 0
    partial = [0] * lanes
    for index, (ma, mb) in enumerate(zip(a.m, b.m)):
        lane = index % lanes
        partial[lane] += (ma * mb) >> GUARD
        assert -ACC_LIMIT <= partial[lane] < ACC_LIMIT, "lane accumulator overflow"
    return normalize_scalar(sum(partial), a.e + b.e + GUARD)


def divide(a, b, flags, ops, clamp=False):
    ops.divide += 1
    if b.m == 0:
        flags.divzero = True
        return ZERO
    if a.m == 0:
        return ZERO
    quotient = (abs(a.m) << 22) // abs(b.m)
    if clamp and quotient >= MANTISSA_LIMIT:
        quotient = MANTISSA_LIMIT - 1
        flags.clamped_quotients += 1
    assert quotient < MANTISSA_LIMIT, "quotient outside 24 bits"
    if (a.m < 0) != (b.m < 0):
        quotient = -quotient
    return Scalar(quotient, a.e - b.e - 22)


def negate(c):
    return Scalar(-c.m, c.e)


def update(v, c, u, ops):
    ops.update += 1
    assert len(v.m) == len(u.m)
    tv = v.e + 23 - v.head
    if u.is_zero() or c.m == 0:
        if v.is_zero():
            return Vector([0] * len(v.m), v.e)
        top = tv + 1
    else:
        tt = c.e + u.e + 46 - u.head - leading_sign_bits(c.m)
        top = max(tt, tv) + 1
    e_new = top - 23
    product_shift = e_new - c.e - u.e
    vector_shift = e_new - v.e
    if product_shift < 0 and c.m and not u.is_zero():
        ops.product_left_shifts += 1
    out = []
    for mv, mu in zip(v.m, u.m):
        product_term = shift(c.m * mu, product_shift)
        vector_term = shift(mv, vector_shift)
        assert -(1 << 22) <= product_term <= (1 << 22), "update product term bound"
        assert -(1 << 22) <= vector_term < (1 << 22), "update vector term bound"
        out.append(product_term + vector_term)
    return Vector(out, e_new)


def copy_vector(v, ops):
    ops.copy += 1
    return v.copy()


# ----------------------------------------------------------------------------
# Correlator and noise estimator
# ----------------------------------------------------------------------------
def correlate(samples, symbols):
    acc = np.zeros(CURSORS, dtype=np.int64)
    for y, a in zip(samples, symbols):
        y = np.asarray(y, dtype=np.int64)
        a = np.asarray(a, dtype=np.int64)
        for c in range(CURSORS):
            acc[c] += int(np.dot(y[c:], a[:WINDOW_SAMPLES - c]))
    acc = [int(value) for value in acc]
    for value in acc:
        assert -(1 << 31) <= value < (1 << 31), "correlator accumulator overflow"
    return acc


def pulse_response(acc):
    return [saturate((value * 13107 + (1 << 21)) >> 22, 16)[0] for value in acc]


def noise_power(h_q, y, a):
    y = np.asarray(y, dtype=np.int64)
    a = np.asarray(a, dtype=np.int64)
    yhat = np.zeros(WINDOW_SAMPLES - NOISE_START, dtype=np.int64)
    for c in range(CURSORS):
        yhat += h_q[c] * a[NOISE_START - c:WINDOW_SAMPLES - c]
    error = np.clip(y[NOISE_START:] * 256 - yhat, -ERROR_CLAMP, ERROR_CLAMP)
    noise_acc = int(np.sum(error * error))
    assert 0 <= noise_acc < (1 << 48)
    d_noise = (noise_acc * 13) >> 17
    return noise_acc, d_noise


# ----------------------------------------------------------------------------
# Normal-equation builder
# ----------------------------------------------------------------------------
def normalize_pulse(h):
    head = h.head
    if head > H_HEADROOM:
        return Vector([m << (head - H_HEADROOM) for m in h.m], h.e - (head - H_HEADROOM))
    if head < H_HEADROOM:
        return Vector([m >> (H_HEADROOM - head) for m in h.m], h.e + (H_HEADROOM - head))
    return h.copy()


@dataclass
class Build:
    h: Vector
    lags: list
    e_r: int
    t: int
    matrix: Matrix
    rhs: Vector
    entries: list


def build_system(h_raw, d_noise, delay, lanes, flags):
    h = normalize_pulse(h_raw)

    def cursor(k):
        return h.m[k] if 0 <= k < CURSORS else 0

    # lags at one exponent
    s = store_shift(h.head, h.head)
    e_r = 2 * h.e + GUARD + s
    lags = []
    for lag in range(RX_TAPS):
        acc = accumulate((h.m[c], h.m[c + lag]) for c in range(CURSORS - lag))
        lags.append(acc >> s)
        check_mantissa(lags[-1])

    # entries at e_R
    sdiag = shift(d_noise, e_r + 16)
    entries = [[0] * UNKNOWNS for _ in range(UNKNOWNS)]
    for i in range(RX_TAPS):
        for j in range(RX_TAPS):
            entries[i][j] = lags[abs(i - j)] + (sdiag if i == j else 0)
        column = -shift(cursor(delay + 1 - i), e_r - h.e - GUARD)
        entries[i][RX_TAPS] = column
        entries[RX_TAPS][i] = column
    entries[RX_TAPS][RX_TAPS] = shift(1, e_r - 10)
    for row in entries:
        for j, value in enumerate(row):
            row[j], saturated = saturate(value, 48)
            flags.saturated_entries += saturated

    # block exponent
    t = 0
    while any(not -MANTISSA_LIMIT <= (value >> t) < MANTISSA_LIMIT
              for row in entries for value in row):
        t += 1
    matrix = Matrix([[value >> t for value in row] for row in entries], e_r + t)

    rhs = [cursor(delay - i) for i in range(RX_TAPS)] + [0]
    return Build(h, lags, e_r, t, matrix, padded_vector(rhs, h.e, lanes), entries)


# ----------------------------------------------------------------------------
# Receive CG round
# ----------------------------------------------------------------------------
@dataclass
class Iteration:
    rr: Scalar
    p_ap: Scalar
    alpha: Scalar
    rr_new: Scalar
    beta: Scalar = None
    x_exponent: int = 0
    ap_exponent: int = 0
    ap_head: int = 0


def receive_round(build, x, warm, config, lanes, flags, ops):
    matrix = build.matrix
    if warm:
        q = matvec(matrix, x, lanes, ops)
        r = update(build.rhs, MINUS_ONE, q, ops)
    else:
        x = zero_vector(UNKNOWNS, lanes)
        r = copy_vector(build.rhs, ops)
    p = copy_vector(r, ops)
    rr = dot(r, r, lanes, ops)

    iterations = []
    for _ in range(config.iter_max):
        ap = matvec(matrix, p, lanes, ops)
        p_ap = dot(p, ap, lanes, ops)
        alpha = divide(rr, p_ap, flags, ops)
        x = update(x, alpha, p, ops)
        r = update(r, negate(alpha), ap, ops)
        rr_new = dot(r, r, lanes, ops)
        step = Iteration(rr, p_ap, alpha, rr_new, x_exponent=x.e, ap_exponent=ap.e, ap_head=ap.head)
        iterations.append(step)

        converged = rr_new.m == 0 or rr_new.e + 23 <= config.tol
        if not config.force and converged:
            break

        beta = divide(rr_new, rr, flags, ops)
        step.beta = beta
        p = update(r, beta, p, ops)
        rr = rr_new
    return x, iterations


# ----------------------------------------------------------------------------
# Transmit FFE solve and rebuild
# ----------------------------------------------------------------------------
@dataclass
class TxSolve:
    g: Vector
    gamma: list
    e_gamma: int
    q: Vector
    c: Vector
    c_prime: Vector
    h: Vector
    iterations: list


def transmit_solve(x, h0, delay, lanes, flags, ops):
    w = x.m[:RX_TAPS]
    alpha_real = Scalar(x.m[RX_TAPS], x.e + GUARD)

    # combined response g = w * h0
    s = store_shift(x.head, h0.head)
    g = []
    for n in range(G_LENGTH):
        taps = range(max(0, n - (CURSORS - 1)), min(RX_TAPS - 1, n) + 1)
        g.append(accumulate((w[i], h0.m[n - i]) for i in taps) >> s)
    g = Vector(g, x.e + h0.e + GUARD + s)

    # autocorrelation of g over 62 terms
    s = store_shift(g.head, g.head, wide=True)
    gamma = []
    for tau in range(TX_TAPS):
        acc = accumulate((g.m[n], g.m[n + tau]) for n in range(G_LENGTH - tau))
        gamma.append(acc >> s)
        check_mantissa(gamma[-1])
    e_gamma = 2 * g.e + GUARD + s

    # right side from the picked elements
    def pick(k):
        return g.m[k] if 0 <= k < G_LENGTH else 0

    v = padded_vector([pick(delay + 1 - j) for j in range(TX_TAPS)], g.e, lanes)
    u = padded_vector([pick(delay + 2 - j) for j in range(TX_TAPS)], g.e, lanes)
    q = update(v, alpha_real, u, ops)

    # 4x4 CG, exactly four iterations
    matrix = Matrix([[gamma[abs(j - k)] for k in range(TX_TAPS)] for j in range(TX_TAPS)], e_gamma)
    c = zero_vector(TX_TAPS, lanes)
    r = copy_vector(q, ops)
    p = copy_vector(r, ops)
    rr = dot(r, r, lanes, ops)
    iterations = []
    for _ in range(TX_ITERATIONS):
        ap = matvec(matrix, p, lanes, ops)
        p_ap = dot(p, ap, lanes, ops)
        alpha = divide(rr, p_ap, flags, ops)
        c = update(c, alpha, p, ops)
        r = update(r, negate(alpha), ap, ops)
        rr_new = dot(r, r, lanes, ops)
        step = Iteration(rr, p_ap, alpha, rr_new, x_exponent=c.e, ap_exponent=ap.e, ap_head=ap.head)
        iterations.append(step)
        beta = divide(rr_new, rr, flags, ops)
        step.beta = beta
        p = update(r, beta, p, ops)
        rr = rr_new

    # normalize to the main tap; c and c_1 share one exponent, so every quotient lands at -22
    main = Scalar(c.m[1], c.e)
    c_prime = []
    for j in range(TX_TAPS):
        if j == 1:
            c_prime.append(ONE.m)
        else:
            quotient = divide(Scalar(c.m[j], c.e), main, flags, ops, clamp=True)
            c_prime.append(quotient.m)
    c_prime = Vector(c_prime, ONE.e)

    # rebuilt pulse response
    s = store_shift(c_prime.head, h0.head)
    h = []
    for n in range(CURSORS):
        pairs = [(c_prime.m[j], h0.m[n + 1 - j]) for j in range(TX_TAPS) if 0 <= n + 1 - j < CURSORS]
        h.append(accumulate(pairs) >> s)
        check_mantissa(h[-1])
    h = Vector(h, c_prime.e + h0.e + GUARD + s)
    return TxSolve(g, gamma, e_gamma, q, c, c_prime, h, iterations)


# ----------------------------------------------------------------------------
# Pass
# ----------------------------------------------------------------------------
@dataclass
class Config:
    lane: int = 0
    force: bool = True
    iter_max_field: int = 16
    delay: int = 20
    tol_field: int = 0x80
    far_status: int = 0

    @property
    def iter_max(self):
        return self.iter_max_field if 1 <= self.iter_max_field <= 16 else 16

    @property
    def tol(self):
        return self.tol_field - 256 if self.tol_field & 0x80 else self.tol_field

    def ctrl(self):
        return (self.lane | (int(self.force) << 8) | (self.iter_max_field << 16)
                | (self.delay << 24))


@dataclass
class PassResult:
    config: Config
    lanes: int
    acc: list
    h_q: list
    noise_acc: int
    d_noise: int
    builds: list = field(default_factory=list)
    rounds: list = field(default_factory=list)
    tx: list = field(default_factory=list)
    x: Vector = None
    rx_taps: list = None
    tx_coefficients: list = None
    saturated_outputs: list = None
    flags: Flags = None
    ops: OpCount = None

    @property
    def iteration_counts(self):
        return [len(r) for r in self.rounds]

    @property
    def residual_log(self):
        return [step.rr_new for r in self.rounds for step in r]

    @property
    def iterations_register(self):
        counts = self.iteration_counts
        return sum(counts) | (counts[0] << 8) | (counts[1] << 16) | (counts[2] << 24)

    @property
    def status(self):
        status = STATUS_DONE | (self.config.lane << 8)
        if self.flags.divzero:
            status |= STATUS_DIVZERO
        if self.flags.tapsat:
            status |= STATUS_TAPSAT
        return status


def run_pass(samples, symbols, config, lanes=4):
    assert lanes in (4, 5)
    flags = Flags()
    ops = OpCount()

    acc = correlate(samples, symbols)
    h_q = pulse_response(acc)
    noise_acc, d_noise = noise_power(h_q, samples[-1], symbols[-1])
    result = PassResult(config, lanes, acc, h_q, noise_acc, d_noise)

    build = build_system(Vector(h_q, -8), d_noise, config.delay, lanes, flags)
    h0 = build.h
    result.builds.append(build)

    x = None
    for round_index in range(ROUNDS):
        x, iterations = receive_round(build, x, round_index > 0, config, lanes, flags, ops)
        result.rounds.append(iterations)
        if round_index < ROUNDS - 1:
            tx = transmit_solve(x, h0, config.delay, lanes, flags, ops)
            result.tx.append(tx)
            build = build_system(tx.h, d_noise, config.delay, lanes, flags)
            result.builds.append(build)
    result.x = x

    # output quantization, RX taps then TX coefficients
    taps = []
    outputs = []
    for i in range(RX_TAPS):
        tap, saturated = saturate(round_scaled(x.m[i], x.e, 14), 12)
        taps.append(tap)
        outputs.append(saturated)
    tap, saturated = saturate(round_scaled(x.m[RX_TAPS], x.e + GUARD, 6), 12)
    taps.append(tap)
    outputs.append(saturated)
    coefficients = []
    c_prime = result.tx[-1].c_prime
    for j in range(TX_TAPS):
        coefficient, saturated = saturate(round_scaled(c_prime.m[j], c_prime.e, 6), 8)
        coefficients.append(coefficient)
        outputs.append(saturated)
    flags.tapsat = any(outputs)

    result.rx_taps = taps
    result.tx_coefficients = coefficients
    result.saturated_outputs = outputs
    result.flags = flags
    result.ops = ops
    return result


# ----------------------------------------------------------------------------
# Tap-bus and results-memory words
# ----------------------------------------------------------------------------
def tap_words(result):
    lane = result.config.lane
    words = []
    for first in range(0, UNKNOWNS, 4):
        word = (lane << 61) | (KIND_RX_TAPS << 58) | (first << 48)
        for k in range(4):
            word |= to_unsigned(result.rx_taps[first + k], 12) << (12 * k)
        words.append(word)
    words.append((lane << 61) | (KIND_TX << 58) | tx_field(result))
    far = (result.config.far_status >> (4 * lane)) & 0xF
    words.append((lane << 61) | (KIND_END << 58) | (far << 24)
                 | ((sum(result.iteration_counts) & 0xFF) << 16) | (result.status & 0xFFFF))
    return words


def tx_field(result):
    field_value = 0
    for j, coefficient in enumerate(result.tx_coefficients):
        field_value |= to_unsigned(coefficient, 8) << (8 * j)
    return field_value


def results_words(result):
    """Results memory contents written by the pass, as {word address: value}."""
    base = 12 * result.config.lane
    words = {}
    for w in range(8):
        value = 0
        for k in range(4):
            value |= to_unsigned(result.rx_taps[4 * w + k], 12) << (12 * k)
        words[base + w] = value
    words[base + 8] = tx_field(result) | ((result.status & 0xFFFF) << 32)
    words[base + 9] = result.noise_acc
    words[base + 10] = (sum(result.iteration_counts) & 0xFF) << 32
    words[base + 11] = 0

    log = result.residual_log
    for k in range(0, len(log), 2):
        value = 0
        for half, entry in enumerate(log[k:k + 2]):
            value |= (to_unsigned(entry.m, 24) | ((entry.e & 0xFF) << 24)) << (32 * half)
        words[96 + k // 2] = value

    for w in range(8):
        value = 0
        for k in range(4):
            value |= to_unsigned(result.h_q[4 * w + k], 16) << (16 * k)
        words[120 + w] = value
    return words
