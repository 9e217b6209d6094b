"""Bit-exact reference model of Snowstorm-CHE."""

from dataclasses import dataclass, field

SLOT_BEATS = 256
SLOT_ESTIMATES = 512
CONFIG_BEATS = 17
VALID_LENGTHS = (2, 4, 8)

REASON_LENGTH = 0
REASON_CONTINUITY = 1
REASON_CONFIGURATION = 2
REASON_MALFORMED = 3

TUSER_SLOT_START = 1
TUSER_CONFIGURATION = 2
TUSER_REPORT = 2

# arctan(2^-i) in units of 2^-20 turn
ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)

# 2^16 / K for the sixteen-stage rotation CORDIC
ROTATION_START = 39797

QUARTER_TURN = 1 << 18
HALF_TURN = 1 << 19
FULL_TURN = 1 << 20

# bundle length: (D, Rd, Rc) with Rd = round(2^28 / D) and Rc = round(2^24 / D)
FIT_RECIPROCALS = {
    2: (1, 268435456, 16777216),
    3: (6, 44739243, 2796203),
    4: (20, 13421773, 838861),
    5: (50, 5368709, 335544),
    6: (105, 2556528, 159783),
    7: (196, 1369569, 85598),
    8: (336, 798915, 49932),
}

UNIT_ROTATION = 16384
UNIT_WEIGHT = 1024


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def identity_table():
    return [[UNIT_WEIGHT if t == s else 0 for s in range(8)] for t in range(8)]


# estimates and beats

def beat_estimates(tdata):
    lane0 = (to_signed(tdata, 16), to_signed(tdata >> 16, 16))
    lane1 = (to_signed(tdata >> 32, 16), to_signed(tdata >> 48, 16))
    return [lane0, lane1]


def slot_estimates(words):
    estimates = []
    for word in words:
        estimates.extend(beat_estimates(word))
    return estimates


def pack_beat(estimate0, estimate1):
    return pack_estimate(*estimate0) | (pack_estimate(*estimate1) << 32)


def pack_estimate(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


# correlator

def slot_energy(estimates):
    return sum(i * i + q * q for i, q in estimates)


def correlate(current, previous):
    cr = 0
    ci = 0
    for (i_s, q_s), (i_p, q_p) in zip(current, previous):
        cr += i_s * i_p + q_s * q_p
        ci += q_s * i_p - i_s * q_p
    return cr, ci


def continuity_pass(threshold, energy, energy_previous, cr, ci):
    if threshold == 0:
        return True
    shift = max(0, (energy | energy_previous).bit_length() - 16)
    energy_scaled = energy >> shift
    previous_scaled = energy_previous >> shift
    cr_scaled = cr >> shift
    ci_scaled = ci >> shift
    if energy_scaled == 0 or previous_scaled == 0:
        return False
    magnitude = (cr_scaled * cr_scaled + ci_scaled * ci_scaled) << 32
    return magnitude >= threshold * threshold * energy_scaled * previous_scaled


def vector_angle(cr, ci):
    """Phase of cr + j*ci as a signed 16-bit fraction of a turn."""
    if cr == 0 and ci == 0:
        return 0
    shift = max(0, (abs(cr) | abs(ci)).bit_length() - 20)
    x = cr >> shift
    y = ci >> shift
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = HALF_TURN
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return to_signed((z + 8) >> 4, 16)


# phases and fit

def accumulate_phases(deltas):
    phases = []
    total = 0
    for delta in deltas:
        total += delta
        phases.append(total)
    return phases


def fit_line(phases):
    """Least-squares (c16, d20) of p_s = c + d*s over the bundle's phases."""
    length = len(phases)
    if length == 1:
        return 0, 0
    _, reciprocal_drift, reciprocal_common = FIT_RECIPROCALS[length]
    sum_p = sum(phases)
    sum_sp = sum(s * p for s, p in enumerate(phases))
    s1 = length * (length - 1) // 2
    s2 = (length - 1) * length * (2 * length - 1) // 6
    numerator_drift = length * sum_sp - s1 * sum_p
    numerator_common = s2 * sum_p - s1 * sum_sp
    d20 = (numerator_drift * reciprocal_drift + (1 << 23)) >> 24
    c16 = (numerator_common * reciprocal_common + (1 << 23)) >> 24
    return c16, d20


# rotations and fold

def rotate(theta):
    """(cos, sin) in Q1.14 of an unsigned 20-bit angle in units of 2^-20 turn."""
    theta %= FULL_TURN
    negate = QUARTER_TURN <= theta < 3 * QUARTER_TURN
    if negate:
        angle = theta - HALF_TURN
    elif theta >= 3 * QUARTER_TURN:
        angle = theta - FULL_TURN
    else:
        angle = theta
    x = ROTATION_START
    y = 0
    z = angle
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    cosine = max(-UNIT_ROTATION, min(UNIT_ROTATION, (x + 2) >> 2))
    sine = max(-UNIT_ROTATION, min(UNIT_ROTATION, (y + 2) >> 2))
    if negate:
        return -cosine, -sine
    return cosine, sine


def rotation_table(d20):
    """r(m) for m = -7..7."""
    table = {0: (UNIT_ROTATION, 0)}
    for m in range(1, 8):
        cosine, sine = rotate(d20 * m)
        table[m] = (cosine, sine)
        table[-m] = (cosine, -sine)
    return table


def fold_weights(table, d20, length):
    """Complex weights w[t][s] = (wI, wQ) for the leading length x length block."""
    rotations = rotation_table(d20)
    weights = []
    for t in range(length):
        row = []
        for s in range(length):
            cosine, sine = rotations[t - s]
            wiener = table[t][s]
            weight_i = saturate((wiener * cosine + (1 << 13)) >> 14, 12)
            weight_q = saturate((wiener * sine + (1 << 13)) >> 14, 12)
            row.append((weight_i, weight_q))
        weights.append(row)
    return weights


# combining and egress

def round_saturate(value):
    return saturate((value + 512) >> 10, 16)


def combine(weights, slots):
    """Combined estimates y_t[k], rounded and saturated, for every output slot t."""
    length = len(slots)
    outputs = []
    for t in range(length):
        row = weights[t]
        estimates = []
        for k in range(SLOT_ESTIMATES):
            sum_i = 0
            sum_q = 0
            for s in range(length):
                weight_i, weight_q = row[s]
                x_i, x_q = slots[s][k]
                sum_i += weight_i * x_i - weight_q * x_q
                sum_q += weight_i * x_q + weight_q * x_i
            estimates.append((round_saturate(sum_i), round_saturate(sum_q)))
        outputs.append(estimates)
    return outputs


def report_words(length, reason, flags, c16, d20, phases):
    words = [(length & 0xF) | ((reason & 0x3) << 4) | ((flags & 0xFF) << 8)]
    d16 = ((d20 + 8) >> 4) & 0xFFFF
    words.append((c16 & 0xFFFF) | (d16 << 16))
    for s, phase in enumerate(phases):
        fitted = (c16 + ((d20 * s + 8) >> 4)) & 0xFFFF
        words.append((phase & 0xFFFF) | (fitted << 16))
    return words


# configuration and bundles

@dataclass
class Configuration:
    length: int = 8
    threshold: int = 0
    table: list = field(default_factory=identity_table)


@dataclass
class Bundle:
    configuration: Configuration
    first_failed: bool = False
    slots: list = field(default_factory=list)
    energies: list = field(default_factory=list)
    deltas: list = field(default_factory=list)


@dataclass
class ClosedBundle:
    length: int
    reason: int
    flags: int
    c16: int
    d20: int
    phases: list
    weights: list
    beats: list


def close_bundle(bundle, reason):
    length = len(bundle.slots)
    phases = accumulate_phases(bundle.deltas)
    c16, d20 = fit_line(phases)
    weights = fold_weights(bundle.configuration.table, d20, length)
    outputs = combine(weights, bundle.slots)

    flags = (1 << length) - 2
    if not bundle.first_failed:
        flags |= 1

    beats = []
    for t in range(length):
        for k, (value_i, value_q) in enumerate(outputs[t]):
            tuser = TUSER_SLOT_START if k == 0 else 0
            beats.append((pack_estimate(value_i, value_q), tuser, int(k == SLOT_ESTIMATES - 1)))
    words = report_words(length, reason, flags, c16, d20, phases)
    for index, word in enumerate(words):
        beats.append((word, TUSER_REPORT, int(index == len(words) - 1)))
    return ClosedBundle(length, reason, flags, c16, d20, phases, weights, beats)


# ingress framing

IDLE = "idle"
IN_SLOT = "slot"
IN_CONFIGURATION = "configuration"


class CheModel:
    def __init__(self):
        self.configuration = Configuration()
        self.state = IDLE
        self.slot_words = []
        self.staging_length = 0
        self.staging_threshold = 0
        self.staging_table = identity_table()
        self.configuration_count = 0
        self.open_bundle = None
        self.closed = []

    def push(self, tdata, tuser, tlast):
        """Accept one ingress beat; returns True when the beat closes a bundle."""
        if self.state == IN_CONFIGURATION:
            self._configuration_beat(tdata, tlast)
            return False

        closes = False
        if self.state == IN_SLOT:
            if tuser & (TUSER_CONFIGURATION | TUSER_SLOT_START):
                closes = self._malformed()
            else:
                position = len(self.slot_words)
                if position == SLOT_BEATS - 1:
                    if tlast:
                        self.slot_words.append(tdata)
                        self.state = IDLE
                        return self._complete_slot()
                    return self._malformed()
                if tlast:
                    return self._malformed()
                self.slot_words.append(tdata)
                return False

        if tuser & TUSER_CONFIGURATION:
            if self._has_complete_slot():
                self._close(REASON_CONFIGURATION)
                closes = True
            self._configuration_header(tdata, tlast)
        elif tuser & TUSER_SLOT_START:
            if tlast:
                closes = self._malformed() or closes
            else:
                self.slot_words = [tdata]
                self.state = IN_SLOT
        return closes

    def _has_complete_slot(self):
        return self.open_bundle is not None and len(self.open_bundle.slots) > 0

    def _close(self, reason):
        self.closed.append(close_bundle(self.open_bundle, reason))
        self.open_bundle = None

    def _malformed(self):
        self.slot_words = []
        self.state = IDLE
        if self._has_complete_slot():
            self._close(REASON_MALFORMED)
            return True
        return False

    def _complete_slot(self):
        estimates = slot_estimates(self.slot_words)
        self.slot_words = []
        energy = slot_energy(estimates)
        bundle = self.open_bundle
        closes = False

        if bundle is None or not bundle.slots:
            bundle = Bundle(self.configuration)
            delta = 0
        else:
            previous = bundle.slots[-1]
            cr, ci = correlate(estimates, previous)
            passed = continuity_pass(bundle.configuration.threshold, energy, bundle.energies[-1], cr, ci)
            if passed:
                delta = vector_angle(cr, ci)
            else:
                self.open_bundle = bundle
                self._close(REASON_CONTINUITY)
                closes = True
                bundle = Bundle(self.configuration, first_failed=True)
                delta = 0

        bundle.slots.append(estimates)
        bundle.energies.append(energy)
        bundle.deltas.append(delta)
        self.open_bundle = bundle
        if len(bundle.slots) == bundle.configuration.length:
            self._close(REASON_LENGTH)
            closes = True
        return closes

    def _configuration_header(self, tdata, tlast):
        self.staging_threshold = tdata & 0xFFFF
        self.staging_length = (tdata >> 16) & 0xF
        self.staging_table = [row[:] for row in self.configuration.table]
        self.configuration_count = 1
        self.state = IDLE if tlast else IN_CONFIGURATION

    def _configuration_beat(self, tdata, tlast):
        index = self.configuration_count - 1
        if index < 16:
            row = index >> 1
            for lane in range(4):
                column = (index & 1) * 4 + lane
                self.staging_table[row][column] = to_signed(tdata >> (16 * lane), 12)
        self.configuration_count += 1
        if not tlast:
            return
        self.state = IDLE
        if self.configuration_count == CONFIG_BEATS and self.staging_length in VALID_LENGTHS:
            self.configuration = Configuration(self.staging_length, self.staging_threshold, self.staging_table)


@dataclass
class ModelResult:
    egress: list
    closing: list
    first_estimate: list
    bundles: list


def run(beats):
    """Egress beats of an ingress beat list, with the closing and first-estimate annotations."""
    model = CheModel()
    closing = []
    for tdata, tuser, tlast in beats:
        closing.append(model.push(tdata, tuser, tlast))

    egress = []
    first_estimate = []
    for bundle in model.closed:
        for index, beat in enumerate(bundle.beats):
            egress.append(beat)
            first_estimate.append(index == 0)
    return ModelResult(egress, closing, first_estimate, model.closed)


# stimulus

def slot_beats(estimates, tlast_at=SLOT_BEATS - 1, count=SLOT_BEATS):
    """Ingress beats of one slot; tlast_at and count shape malformed slots."""
    beats = []
    for a in range(count):
        word = pack_beat(estimates[(2 * a) % SLOT_ESTIMATES], estimates[(2 * a + 1) % SLOT_ESTIMATES])
        tuser = TUSER_SLOT_START if a == 0 else 0
        beats.append((word, tuser, int(a == tlast_at)))
    return beats


def configuration_beats(length, threshold, table, count=CONFIG_BEATS):
    """Ingress beats of a configuration packet; count other than 17 gives a wrong-length packet."""
    beats = [((length & 0xF) << 16 | (threshold & 0xFFFF), TUSER_CONFIGURATION, int(count == 1))]
    for index in range(count - 1):
        row = (index >> 1) % 8
        word = 0
        for lane in range(4):
            column = (index & 1) * 4 + lane
            word |= (table[row][column] & 0xFFF) << (16 * lane)
        beats.append((word, TUSER_CONFIGURATION, int(index == count - 2)))
    return beats
