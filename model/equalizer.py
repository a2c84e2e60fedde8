"""Bit-exact reference model of the eq_partition datapath."""

# BURST LAYOUT
SYMBOLS = 156
TRAINING_FIRST = 61
TRAINING_LENGTH = 26
WINDOW_FIRST = 66
WINDOW_LENGTH = 16
TAPS = 5
SUBCHANNELS = 4
STEPS = 61
FORWARD_FIRST = 87
BACKWARD_FIRST = 60
FORWARD_ROW = 128

# FIXED-POINT CONSTANTS
L_FRACTION = 10
TERM_MAX = (1 << 22) - 1
COVARIANCE_BITS = 22
LOADING_SHIFT = 12
WEIGHT_BITS = 8
METRIC_UNIT_SHIFT = 3
BRANCH_MAX = 4095
METRIC_MASK = 0xFFFF
METRIC_START = 8192
DIFF_SHIFT = 8
DIFF_MAX = 7
SOFT_WORDS = 29


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def symbol(bit):
    return 1 - 2 * bit


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ROWS AND DEROTATION
def unpack_row(word):
    """A 128-bit ring half-row as four (I, Q) pairs, subchannel s = 2*phase + antenna."""
    row = []
    for s in range(SUBCHANNELS):
        i = (word >> (32 * s)) & 0xFFFF
        q = (word >> (32 * s + 16)) & 0xFFFF
        row.append((signed16(i), signed16(q)))
    return row


def pack_row(row):
    word = 0
    for s, (i, q) in enumerate(row):
        word |= (i & 0xFFFF) << (32 * s)
        word |= (q & 0xFFFF) << (32 * s + 16)
    return word


def derotate(value, k):
    """Multiply by (-j)^k; negation wraps in 16 bits as in the hardware."""
    i, q = value
    phase = k & 3
    if phase == 0:
        result = (i, q)
    elif phase == 1:
        result = (q, -i)
    elif phase == 2:
        result = (-i, -q)
    else:
        result = (-q, i)
    return (signed16(result[0]), signed16(result[1]))


def receive(beats):
    """Beats (128-bit words) to derotated rows, as written to the burst SRAM."""
    return [[derotate(v, k) for v in unpack_row(beat)] for k, beat in enumerate(beats)]


def training_bits(sequence):
    """Known bits d[k] for k = 61..86, from the 26-bit register value."""
    return {TRAINING_FIRST + i: (sequence >> i) & 1 for i in range(TRAINING_LENGTH)}


# CHANNEL ESTIMATE
def channel_estimate(rows, bits):
    taps = []
    for s in range(SUBCHANNELS):
        subchannel = []
        for l in range(TAPS):
            acc_i = 0
            acc_q = 0
            for i in range(WINDOW_LENGTH):
                k = WINDOW_FIRST + i
                b = symbol(bits[k])
                acc_i += b * rows[k + l][s][0]
                acc_q += b * rows[k + l][s][1]
            subchannel.append((saturate(acc_i >> 4, 16), saturate(acc_q >> 4, 16)))
        taps.append(subchannel)
    return taps


# NOISE COVARIANCE
def residuals(rows, bits, taps):
    result = []
    for s in range(SUBCHANNELS):
        series = []
        for i in range(WINDOW_LENGTH):
            k = WINDOW_FIRST + i
            pred_i = 0
            pred_q = 0
            for l in range(TAPS):
                b = symbol(bits[k - l])
                pred_i += b * taps[s][l][0]
                pred_q += b * taps[s][l][1]
            e_i = saturate((rows[k][s][0] - pred_i) >> 2, 16)
            e_q = saturate((rows[k][s][1] - pred_q) >> 2, 16)
            series.append((e_i, e_q))
        result.append(series)
    return result


def covariance(errors):
    """Lower triangle C[a][b] = sum e_a conj(e_b), a >= b."""
    c = [[(0, 0)] * SUBCHANNELS for _ in range(SUBCHANNELS)]
    for a in range(SUBCHANNELS):
        for b in range(a + 1):
            acc_re = 0
            acc_im = 0
            for x, y in zip(errors[a], errors[b]):
                acc_re += x[0] * y[0] + x[1] * y[1]
                acc_im += x[1] * y[0] - x[0] * y[1]
            c[a][b] = (acc_re, acc_im)
    return c


def normalize(c):
    largest = max(c[a][a][0] for a in range(SUBCHANNELS))
    shift = max(0, largest.bit_length() - COVARIANCE_BITS)
    r = [[(v[0] >> shift, v[1] >> shift) for v in row] for row in c]
    return r, shift


def load_diagonal(r):
    """Adds the power of two just below largest / 2^12 to every diagonal entry."""
    length = max(r[a][a][0] for a in range(SUBCHANNELS)).bit_length()
    loading = 1 << (length - 1 - LOADING_SHIFT) if length > LOADING_SHIFT else 0
    return [[(v[0] + loading, v[1]) if a == b else v for b, v in enumerate(row)] for a, row in enumerate(r)]


# LDL FACTOR, INVERSE, WEIGHTS
def divide(numerator, divisor):
    quotient = min(32767, (abs(numerator) << L_FRACTION) // divisor)
    return quotient if numerator >= 0 else -quotient


def reduce(product, divisor):
    quotient = min(TERM_MAX, abs(product) // divisor)
    return quotient if product >= 0 else -quotient


def ldl(r):
    """Column j holds u[i][j] = L[i][j] * d[j] exactly; each update term is one truncated division."""
    d = [0] * SUBCHANNELS
    u = [[(0, 0)] * SUBCHANNELS for _ in range(SUBCHANNELS)]
    lower = [[(0, 0)] * SUBCHANNELS for _ in range(SUBCHANNELS)]
    for j in range(SUBCHANNELS):
        acc = r[j][j][0]
        for k in range(j):
            u_jk = u[j][k]
            acc -= reduce(u_jk[0] * u_jk[0] + u_jk[1] * u_jk[1], d[k])
        d[j] = min(max(acc, 1), TERM_MAX)
        for i in range(j + 1, SUBCHANNELS):
            x_re, x_im = r[i][j]
            for k in range(j):
                u_ik = u[i][k]
                u_jk = u[j][k]
                x_re -= reduce(u_ik[0] * u_jk[0] + u_ik[1] * u_jk[1], d[k])
                x_im -= reduce(u_ik[1] * u_jk[0] - u_ik[0] * u_jk[1], d[k])
            u[i][j] = (x_re, x_im)
            lower[i][j] = (divide(x_re, d[j]), divide(x_im, d[j]))
    return lower, d


def inverse(lower):
    m = [[(0, 0)] * SUBCHANNELS for _ in range(SUBCHANNELS)]
    for i in range(1, SUBCHANNELS):
        for j in range(i):
            acc_re = lower[i][j][0] << L_FRACTION
            acc_im = lower[i][j][1] << L_FRACTION
            for k in range(j + 1, i):
                p = cmul(lower[i][k], m[k][j])
                acc_re += p[0]
                acc_im += p[1]
            m[i][j] = (saturate((-acc_re) >> L_FRACTION, 16), saturate((-acc_im) >> L_FRACTION, 16))
    return m


def row_shifts(m):
    """Right shift of whitened row i: the least s with 1 + sum of |Re M[i][j]| + |Im M[i][j]| <= 2^s."""
    shifts = [0]
    for i in range(1, SUBCHANNELS):
        gain = (1 << L_FRACTION) + sum(abs(m[i][j][0]) + abs(m[i][j][1]) for j in range(i))
        shifts.append(max(0, (gain - 1).bit_length() - L_FRACTION))
    return shifts


def apply_inverse(m, vector, shifts):
    out = [vector[0]]
    for i in range(1, SUBCHANNELS):
        acc_re = vector[i][0] << L_FRACTION
        acc_im = vector[i][1] << L_FRACTION
        for j in range(i):
            p = cmul(m[i][j], vector[j])
            acc_re += p[0]
            acc_im += p[1]
        scale = L_FRACTION + shifts[i]
        out.append((saturate(acc_re >> scale, 16), saturate(acc_im >> scale, 16)))
    return out


def weights(d, shift, shifts):
    """Pseudo-float 1/d: term = (|delta|^2 * mantissa) >> exponent, the exponent less twice the row shift."""
    result = []
    for value, row_shift in zip(d, shifts):
        e = value.bit_length()
        mantissa = min((1 << WEIGHT_BITS) - 1, (1 << (e + WEIGHT_BITS - 1)) // value)
        exponent = max(0, e + WEIGHT_BITS - 1 + shift - METRIC_UNIT_SHIFT - 2 * row_shift)
        result.append((mantissa, exponent))
    return result


def whiten(rows, taps, m, shifts):
    white_rows = [apply_inverse(m, row, shifts) for row in rows]
    per_tap = [apply_inverse(m, [taps[s][l] for s in range(SUBCHANNELS)], shifts) for l in range(TAPS)]
    white_taps = [[per_tap[l][s] for l in range(TAPS)] for s in range(SUBCHANNELS)]
    return white_rows, white_taps


# BRANCH METRICS AND TRELLIS
def branch_metrics(y, tap_new, tap_state, weight):
    """32 metrics indexed by {state, new bit}; tap_state[s][i] belongs to state bit i."""
    metrics = []
    for branch in range(32):
        state = branch >> 1
        new_bit = branch & 1
        total = 0
        for s in range(SUBCHANNELS):
            b = symbol(new_bit)
            e_re = b * tap_new[s][0]
            e_im = b * tap_new[s][1]
            for i in range(4):
                b = symbol((state >> i) & 1)
                e_re += b * tap_state[s][i][0]
                e_im += b * tap_state[s][i][1]
            d_re = saturate(y[s][0] - e_re, 16)
            d_im = saturate(y[s][1] - e_im, 16)
            square = d_re * d_re + d_im * d_im
            mantissa, exponent = weight[s]
            term = (square * mantissa) >> exponent
            total += min(BRANCH_MAX, term)
        metrics.append(min(BRANCH_MAX, total))
    return metrics


def acs(metric, bm):
    new_metric = [0] * 16
    word = 0
    for target in range(16):
        p0 = target >> 1
        p1 = p0 | 8
        new_bit = target & 1
        c0 = (metric[p0] + bm[p0 * 2 + new_bit]) & METRIC_MASK
        c1 = (metric[p1] + bm[p1 * 2 + new_bit]) & METRIC_MASK
        delta = signed16(c0 - c1)
        decision = 1 if delta > 0 else 0
        new_metric[target] = c1 if decision else c0
        diff = min(DIFF_MAX, abs(delta) >> DIFF_SHIFT)
        word |= decision << target
        word |= diff << (16 + 3 * target)
    return new_metric, word


def run_trellis(white_rows, white_taps, weight, start, forward):
    metric = [0 if s == start else METRIC_START for s in range(16)]
    words = []
    for t in range(STEPS):
        if forward:
            k = FORWARD_FIRST + t
            y = white_rows[k]
            tap_new = [white_taps[s][0] for s in range(SUBCHANNELS)]
            tap_state = [[white_taps[s][i + 1] for i in range(4)] for s in range(SUBCHANNELS)]
        else:
            j = BACKWARD_FIRST - t
            y = white_rows[j + 4]
            tap_new = [white_taps[s][4] for s in range(SUBCHANNELS)]
            tap_state = [[white_taps[s][3 - i] for i in range(4)] for s in range(SUBCHANNELS)]
        bm = branch_metrics(y, tap_new, tap_state, weight)
        metric, word = acs(metric, bm)
        words.append(word)
    return metric, words


def best_state(metric):
    best = 0
    for s in range(1, 16):
        if signed16(metric[s] - metric[best]) < 0:
            best = s
    return best


def traceback(metric, words):
    """Decided bits and reliabilities, oldest step first: (bit from the end state, 57 decisions)."""
    state = best_state(metric)
    decided = [((state >> 3) & 1, DIFF_MAX)]
    for t in range(STEPS - 1, 3, -1):
        word = words[t]
        decision = (word >> state) & 1
        reliability = (word >> (16 + 3 * state)) & 7
        decided.append((decision, reliability))
        state = (state >> 1) | (decision << 3)
    return decided


def soft_value(bit, reliability):
    magnitude = 16 * reliability + 8
    return (magnitude if bit == 0 else -magnitude) & 0xFF


# WHOLE BURST
def equalize(beats, sequence, carrier=0, timeslot=0, trace=None, combining=True):
    bits = training_bits(sequence)
    rows = receive(beats)
    taps = channel_estimate(rows, bits)
    errors = residuals(rows, bits, taps)
    c = covariance(errors)
    if not combining:
        # diagonal only: per-subchannel noise weighting without interference rejection
        c = [[c[a][b] if a == b else (0, 0) for b in range(SUBCHANNELS)] for a in range(SUBCHANNELS)]
    r, shift = normalize(c)
    r = load_diagonal(r)
    lower, d = ldl(r)
    m = inverse(lower)
    shifts = row_shifts(m)
    weight = weights(d, shift, shifts)
    white_rows, white_taps = whiten(rows, taps, m, shifts)

    backward_start = bits[61] | bits[62] << 1 | bits[63] << 2 | bits[64] << 3
    forward_start = bits[86] | bits[85] << 1 | bits[84] << 2 | bits[83] << 3
    metric_b, words_b = run_trellis(white_rows, white_taps, weight, backward_start, False)
    metric_f, words_f = run_trellis(white_rows, white_taps, weight, forward_start, True)

    # backward gives d[3], d[4] .. d[60]; forward gives d[144], d[143] .. d[87]
    first_half = traceback(metric_b, words_b)
    second_half = list(reversed(traceback(metric_f, words_f)))
    soft = [soft_value(b, rel) for b, rel in first_half + second_half]

    header = (carrier & 0xF) | (timeslot & 0xFFFF) << 8 | (shift & 0x1F) << 24
    words = [header]
    for w in range(SOFT_WORDS):
        value = 0
        for i in range(4):
            value |= soft[4 * w + i] << (8 * i)
        words.append(value)

    if trace is not None:
        trace.update(rows=rows, taps=taps, errors=errors, covariance=c, normalized=r, shift=shift,
                     lower=lower, d=d, inverse=m, row_shifts=shifts, weights=weight, white_rows=white_rows,
                     white_taps=white_taps, backward_words=words_b, forward_words=words_f,
                     backward_metric=metric_b, forward_metric=metric_f, soft=soft)
    return words


def hard_bits(words):
    """Decided data bits d[3..60] and d[87..144] from the 29 soft-bit words."""
    bits = []
    for w in words[1:]:
        for i in range(4):
            bits.append(((w >> (8 * i)) >> 7) & 1)
    return bits
