# ============================================================================
# csi_model.py
# Bit-exact reference model of the CSI report
# ============================================================================

from dataclasses import dataclass
from math import comb

# ----------------------------------------------------------------------------
# Sizes and number formats
# ----------------------------------------------------------------------------

ELEMENTS = 16
PORTS = 32
POLARIZATIONS = 2
SUBBANDS = 19
LAYERS = 2
GROUPS = 16
GROUP_BEAMS = 16
COV_ENTRIES = 136
COV_BEATS = 34
EIG_ENTRIES = SUBBANDS * LAYERS * PORTS
EIG_BEATS = 304
ENTRIES_PER_BEAT = 4
REPORT_WORDS = 16
FRAME_BITS = 1024
SUPPORTED_LANES = (8, 16)

ENTRY_BITS = 16
TWIDDLE_BITS = 12
ACC_BITS = 40
COEF_BITS = 16
WIDEBAND_BITS = 37
PHASE_PRODUCT_BITS = 33

ROUND_SHIFT = 14
ROUND_OFFSET = 1 << (ROUND_SHIFT - 1)
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))

AMPLITUDE_SCALE = 32768
AMPLITUDE_THRESHOLD = 23170
PHASE_SCALE = 32768
PHASE_THRESHOLD = 13573

LANE_WORK = 44544
LATENCY_ALLOWANCE = 216

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_signed(value, bits, what):
    if not fits_signed(value, bits):
        raise OverflowError(f"{what} = {value} does not fit {bits}-bit signed")
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_entry(entry, what):
    re, im = entry
    check_signed(re, ENTRY_BITS, what + " real")
    check_signed(im, ENTRY_BITS, what + " imaginary")
    return re, im


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

# k = 0 to 7, round(1024 cos) and round(1024 sin) of 2 pi k / 16
TWIDDLE_HALF = (
    (1024, 0),
    (946, 392),
    (724, 724),
    (392, 946),
    (0, 1024),
    (-392, 946),
    (-724, 724),
    (-946, 392),
)


def twiddle(k):
    k %= 16
    if k < 8:
        return TWIDDLE_HALF[k]
    cosine, sine = TWIDDLE_HALF[k - 8]
    return -cosine, -sine


def twiddle_table():
    return [twiddle(k) for k in range(16)]


def rotate_real(k, weight, entry):
    """weight * Re(w_k * x), scaled by 1024: the lane's product term."""
    cosine, sine = twiddle(k)
    re, im = entry
    return weight * (cosine * re - sine * im)


# ----------------------------------------------------------------------------
# Elements, ports and beams
# ----------------------------------------------------------------------------


def element_indices(element):
    """(n1, n2) of element e = 4 n1 + n2."""
    return divmod(element, 4)


def port_element(port):
    """(element, polarization) of port p."""
    return port % ELEMENTS, port // ELEMENTS


def group_indices(group):
    """(q1, q2) of group g = 4 q1 + q2."""
    return divmod(group, 4)


def beam_components(beam):
    """(u1, u2) of beam u = 4 u2 + u1."""
    # u1 is the low digit, as in the codebook's n = N1 n2 + n1. The transposed order reports other beams.
    u2, u1 = divmod(beam, 4)
    return u1, u2


def beam_indices(group, beam):
    """(m1, m2) of beam u in group g."""
    q1, q2 = group_indices(group)
    u1, u2 = beam_components(beam)
    return 4 * u1 + q1, 4 * u2 + q2


def phase_index(m1, m2, element):
    n1, n2 = element_indices(element)
    return (m1 * n1 + m2 * n2) % 16


def phase_indices(group, beam):
    m1, m2 = beam_indices(group, beam)
    return [phase_index(m1, m2, element) for element in range(ELEMENTS)]


# ----------------------------------------------------------------------------
# Beam power
# ----------------------------------------------------------------------------

COV_ORDER = tuple((e, f) for e in range(ELEMENTS) for f in range(e, ELEMENTS))


def covariance_entry_elements(index):
    """(e, f) of covariance entry t, row-major upper triangle."""
    return COV_ORDER[index]


def covariance_entry_index(e, f):
    if e > f:
        raise ValueError("covariance entries are given for e <= f only")
    return e * ELEMENTS - e * (e - 1) // 2 + (f - e)


def covariance_twiddle_index(m1, m2, e, f):
    return (phase_index(m1, m2, f) - phase_index(m1, m2, e)) % 16


def covariance_weight(e, f):
    return 1 if e == f else 2


def beam_power_trace(cov, group, beam):
    """Accumulator after each of the 136 entries, in stream order."""
    m1, m2 = beam_indices(group, beam)
    trace = []
    acc = 0
    for index, (e, f) in enumerate(COV_ORDER):
        entry = check_entry(cov[index], f"covariance entry {index}")
        k = covariance_twiddle_index(m1, m2, e, f)
        acc += rotate_real(k, covariance_weight(e, f), entry)
        check_signed(acc, ACC_BITS, f"beam power of group {group} beam {beam} after entry {index}")
        trace.append(acc)
    return trace


def beam_power(cov, group, beam):
    return beam_power_trace(cov, group, beam)[-1]


def beam_powers(cov):
    """powers[g][u] for the 16 groups of 16 beams."""
    if len(cov) != COV_ENTRIES:
        raise ValueError(f"covariance set has {len(cov)} entries, expected {COV_ENTRIES}")
    return [[beam_power(cov, group, beam) for beam in range(GROUP_BEAMS)] for group in range(GROUPS)]


# ----------------------------------------------------------------------------
# Group decision
# ----------------------------------------------------------------------------


def beams_from_code(code):
    return (2, 3, 4, 4)[code & 3]


def top_beams(group_powers, beams):
    """The L strongest beams of one group, strongest first, lower u on a tie."""
    ranked = sorted(range(GROUP_BEAMS), key=lambda u: (-group_powers[u], u))
    return ranked[:beams]


def group_metric(group_powers, beams):
    metric = sum(group_powers[u] for u in top_beams(group_powers, beams))
    return check_signed(metric, ACC_BITS, "group metric")


def group_metrics(powers, beams):
    return [group_metric(powers[group], beams) for group in range(GROUPS)]


def winning_group(metrics):
    return min(range(GROUPS), key=lambda g: (-metrics[g], g))


def sorted_beams(group_powers, beams):
    """n_0 < n_1 < ... < n_(L-1) of the chosen beams."""
    return sorted(top_beams(group_powers, beams))


def combinatorial_index(chosen):
    """i1,2 of the ascending beam list."""
    beams = len(chosen)
    return sum(comb(15 - n, beams - b) for b, n in enumerate(chosen))


@dataclass
class BeamSelection:
    powers: list
    top: list
    metrics: list
    group: int
    q1: int
    q2: int
    beams: list
    i12: int


def select_beams(cov, beams):
    powers = beam_powers(cov)
    top = [top_beams(powers[group], beams) for group in range(GROUPS)]
    metrics = group_metrics(powers, beams)
    group = winning_group(metrics)
    chosen = sorted_beams(powers[group], beams)
    q1, q2 = group_indices(group)
    return BeamSelection(powers, top, metrics, group, q1, q2, chosen, combinatorial_index(chosen))


# ----------------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------------


def projection_twiddle_index(m1, m2, element, part):
    """k of the real (part 0) or imaginary (part 1) projection lane."""
    return (-phase_index(m1, m2, element) - 4 * part) % 16


def projection_accumulator(vector, m1, m2, part):
    """Sum over the 16 elements of one polarization, before rounding."""
    acc = 0
    for element in range(ELEMENTS):
        entry = check_entry(vector[element], f"eigenvector element {element}")
        k = projection_twiddle_index(m1, m2, element, part)
        acc += rotate_real(k, 1, entry)
    return check_signed(acc, ACC_BITS, "projection accumulator")


def round_coefficient(acc):
    rounded = (acc + ROUND_OFFSET) >> ROUND_SHIFT
    return max(COEF_MIN, min(COEF_MAX, rounded))


def coefficient_index(beam_index, polarization, beams):
    return beam_index + beams * polarization


def polarization_vector(eig, subband, layer, polarization):
    first = ELEMENTS * polarization
    return eig[subband][layer][first:first + ELEMENTS]


def projection_accumulators(eig, group, chosen):
    """acc[r][s][i] = (acc_re, acc_im) for i = b + L pol."""
    beams = len(chosen)
    result = []
    for layer in range(LAYERS):
        layer_result = []
        for subband in range(SUBBANDS):
            row = [None] * (2 * beams)
            for polarization in range(POLARIZATIONS):
                vector = polarization_vector(eig, subband, layer, polarization)
                for b, beam in enumerate(chosen):
                    m1, m2 = beam_indices(group, beam)
                    acc_re = projection_accumulator(vector, m1, m2, 0)
                    acc_im = projection_accumulator(vector, m1, m2, 1)
                    row[coefficient_index(b, polarization, beams)] = (acc_re, acc_im)
            layer_result.append(row)
        result.append(layer_result)
    return result


def coefficients_from_accumulators(accumulators):
    """c[r][s][i] = (stored_re, stored_im)."""
    return [
        [[(round_coefficient(re), round_coefficient(im)) for re, im in row] for row in layer]
        for layer in accumulators
    ]


def coefficients(eig, group, chosen):
    return coefficients_from_accumulators(projection_accumulators(eig, group, chosen))


# ----------------------------------------------------------------------------
# Wideband power, strongest coefficient and k1
# ----------------------------------------------------------------------------


def magnitude_squared(entry):
    re, im = entry
    return re * re + im * im


def wideband_powers(coef):
    """P[r][i] over the stored coefficients of every subband."""
    powers = []
    for layer in coef:
        count = len(layer[0])
        row = [sum(magnitude_squared(layer[s][i]) for s in range(SUBBANDS)) for i in range(count)]
        for power in row:
            if power >> WIDEBAND_BITS:
                raise OverflowError(f"wideband power {power} exceeds {WIDEBAND_BITS} bits")
        powers.append(row)
    return powers


def strongest_index(layer_powers):
    return min(range(len(layer_powers)), key=lambda i: (-layer_powers[i], i))


def wideband_amplitude(power, strongest_power):
    return sum(
        1
        for n in range(7)
        if AMPLITUDE_SCALE * (1 << n) * power >= AMPLITUDE_THRESHOLD * strongest_power
    )


def wideband_amplitudes(layer_powers):
    strongest_power = layer_powers[strongest_index(layer_powers)]
    return [wideband_amplitude(power, strongest_power) for power in layer_powers]


def subband_amplitude_count(beams):
    """K2 of the codebook."""
    return 6 if beams == 4 else 4


def priority_order(k1, strongest):
    """Coefficient index at each priority position, strongest first."""
    others = [i for i in range(len(k1)) if i != strongest]
    others.sort(key=lambda i: (-k1[i], i))
    return [strongest] + others


# ----------------------------------------------------------------------------
# Subband amplitude and phase
# ----------------------------------------------------------------------------


def subband_amplitude(c, c_strongest, k1):
    left = AMPLITUDE_SCALE * magnitude_squared(c) * (1 << (7 - k1))
    return 1 if left >= AMPLITUDE_THRESHOLD * magnitude_squared(c_strongest) else 0


def relative_phase_products(c, c_strongest):
    """(x, y) of c times the conjugate of the strongest coefficient."""
    re, im = c
    strong_re, strong_im = c_strongest
    x = re * strong_re + im * strong_im
    y = im * strong_re - re * strong_im
    check_signed(x, PHASE_PRODUCT_BITS, "phase product x")
    check_signed(y, PHASE_PRODUCT_BITS, "phase product y")
    return x, y


def phase_8psk(x, y):
    ax = abs(x)
    ay = abs(y)
    if PHASE_SCALE * ay <= PHASE_THRESHOLD * ax:
        return 0 if x >= 0 else 4
    if PHASE_SCALE * ax <= PHASE_THRESHOLD * ay:
        return 2 if y > 0 else 6
    if x > 0:
        return 1 if y > 0 else 7
    return 3 if y > 0 else 5


def phase_qpsk(x, y):
    if abs(y) <= abs(x):
        return 0 if x >= 0 else 2
    return 1 if y > 0 else 3


def phase(c, c_strongest, psk8):
    x, y = relative_phase_products(c, c_strongest)
    return phase_8psk(x, y) if psk8 else phase_qpsk(x, y)


@dataclass
class SlotResult:
    slot: int
    position: int
    index: int
    k1: int
    k2: int
    has_k2: bool
    psk8: bool
    phase: int
    bits: int


def slot_results(row, order, k1, beams, psk8, sbamp):
    """Decisions of slots 0 to 6 of one subband and layer."""
    strongest = order[0]
    limit = subband_amplitude_count(beams)
    slots = []
    for slot in range(7):
        position = slot + 1
        if position >= 2 * beams:
            slots.append(None)
            continue
        index = order[position]
        if k1[index] == 0:
            slots.append(None)
            continue
        has_k2 = bool(sbamp) and position <= limit - 1
        slot_psk8 = bool(psk8) and (has_k2 or not sbamp)
        c = phase(row[index], row[strongest], slot_psk8)
        k2 = subband_amplitude(row[index], row[strongest], k1[index]) if has_k2 else 0
        if sbamp:
            if slot < 5:
                bits = ((k2 << 3) | c) << (4 * slot)
            else:
                # Slots 5 and 6 exist only at L = 4, past K2, so they always carry QPSK
                assert c < 4
                bits = (c & 3) << (20 + 2 * (slot - 5))
        else:
            bits = c << (3 * slot)
        slots.append(SlotResult(slot, position, index, k1[index], k2, has_k2, slot_psk8, c, bits))
    return slots


def subband_field(row, order, k1, beams, psk8, sbamp):
    field = 0
    for result in slot_results(row, order, k1, beams, psk8, sbamp):
        if result is not None:
            field |= result.bits
    return field


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

CONFIG_FIELDS = {
    "CARRIER": (0, 3),
    "BEAMS": (4, 2),
    "RANK": (8, 1),
    "PSK": (12, 1),
    "SBAMP": (16, 1),
}


@dataclass
class Config:
    carrier: int = 0
    beams_code: int = 0
    rank2: int = 0
    psk8: int = 0
    sbamp: int = 0

    @property
    def beams(self):
        return beams_from_code(self.beams_code)

    @property
    def rank(self):
        return 2 if self.rank2 else 1

    @classmethod
    def from_register(cls, value):
        def field(name):
            lsb, width = CONFIG_FIELDS[name]
            return (value >> lsb) & ((1 << width) - 1)

        return cls(field("CARRIER"), field("BEAMS"), field("RANK"), field("PSK"), field("SBAMP"))

    def register(self):
        values = {
            "CARRIER": self.carrier,
            "BEAMS": self.beams_code,
            "RANK": self.rank2,
            "PSK": self.psk8,
            "SBAMP": self.sbamp,
        }
        word = 0
        for name, value in values.items():
            lsb, width = CONFIG_FIELDS[name]
            if value >> width:
                raise ValueError(f"CONFIG.{name} = {value} does not fit {width} bits")
            word |= value << lsb
        return word

    def start_config(self):
        """{SBAMP, PSK, RANK, BEAMS[1:0], CARRIER[2:0]} as sent with START."""
        return (
            (self.sbamp << 7)
            | (self.psk8 << 6)
            | (self.rank2 << 5)
            | (self.beams_code << 3)
            | self.carrier
        )


# ----------------------------------------------------------------------------
# Report frame
# ----------------------------------------------------------------------------

HEADER_FIELDS = {
    "VALID": (0, 1),
    "NO_COV": (1, 1),
    "NO_EIG": (2, 1),
    "CARRIER": (4, 3),
    "L": (8, 3),
    "RANK2": (12, 1),
    "PSK8": (13, 1),
    "SBAMP": (14, 1),
    "Q1": (16, 2),
    "Q2": (18, 2),
    "I12": (20, 11),
    "I13_0": (32, 3),
    "I13_1": (36, 3),
    "K1_0": (64, 24),
    "K1_1": (88, 24),
}

SUBBAND_BASE = 112
SUBBAND_STRIDE = 48
FIELD_BITS = 24


def subband_field_offset(subband, layer):
    return SUBBAND_BASE + SUBBAND_STRIDE * subband + FIELD_BITS * layer


def put_field(frame, name, value):
    lsb, width = HEADER_FIELDS[name]
    if value < 0 or value >> width:
        raise ValueError(f"frame field {name} = {value} does not fit {width} bits")
    return frame | (value << lsb)


def k1_field(k1):
    field = 0
    for index, amplitude in enumerate(k1):
        field |= amplitude << (3 * index)
    return field


def frame_words(frame):
    return [(frame >> (64 * word)) & ((1 << 64) - 1) for word in range(REPORT_WORDS)]


def words_frame(words):
    frame = 0
    for word, value in enumerate(words):
        frame |= (value & ((1 << 64) - 1)) << (64 * word)
    return frame


@dataclass
class Report:
    config: object
    cov_found: bool
    eig_found: bool
    valid: bool
    selection: object
    accumulators: list
    coef: list
    powers: list
    strongest: list
    k1: list
    order: list
    slots: list
    fields: list
    frame: int
    words: list


def check_lanes(lanes):
    if lanes not in SUPPORTED_LANES:
        raise ValueError(f"LANES = {lanes} is not supported, use 8 or 16")
    return lanes


def report_latency(lanes):
    """Core edges from the START edge to the last word."""
    return LANE_WORK // check_lanes(lanes) + LATENCY_ALLOWANCE


def zero_covariance():
    return [(0, 0)] * COV_ENTRIES


def zero_eigenvectors():
    return [[[(0, 0)] * PORTS for _ in range(LAYERS)] for _ in range(SUBBANDS)]


def compute_report(cov, eig, config, lanes=16, cov_found=True, eig_found=True):
    """Every intermediate result and the 16 report words.

    cov is the 136 entries in stream order, eig[s][r][p] the eigenvector
    entries, each entry a (re, im) pair. A missing set is replaced by zeros,
    as the lanes see it.
    """
    check_lanes(lanes)
    if not cov_found or cov is None:
        cov = zero_covariance()
    if not eig_found or eig is None:
        eig = zero_eigenvectors()
    beams = config.beams
    valid = bool(cov_found and eig_found)

    # Beam search
    selection = select_beams(cov, beams)

    # Projection and wideband quantities
    accumulators = projection_accumulators(eig, selection.group, selection.beams)
    coef = coefficients_from_accumulators(accumulators)
    powers = wideband_powers(coef)
    strongest = [strongest_index(powers[layer]) for layer in range(LAYERS)]
    k1 = [wideband_amplitudes(powers[layer]) for layer in range(LAYERS)]
    order = [priority_order(k1[layer], strongest[layer]) for layer in range(LAYERS)]

    # Subband fields
    slots = []
    fields = []
    for layer in range(LAYERS):
        layer_slots = []
        layer_fields = []
        for subband in range(SUBBANDS):
            row = coef[layer][subband]
            results = slot_results(row, order[layer], k1[layer], beams, config.psk8, config.sbamp)
            layer_slots.append(results)
            layer_fields.append(subband_field(row, order[layer], k1[layer], beams, config.psk8, config.sbamp))
        slots.append(layer_slots)
        fields.append(layer_fields)

    # Header
    frame = 0
    frame = put_field(frame, "VALID", int(valid))
    frame = put_field(frame, "NO_COV", int(not cov_found))
    frame = put_field(frame, "NO_EIG", int(not eig_found))
    frame = put_field(frame, "CARRIER", config.carrier)
    frame = put_field(frame, "L", beams)
    frame = put_field(frame, "RANK2", config.rank2)
    frame = put_field(frame, "PSK8", config.psk8)
    frame = put_field(frame, "SBAMP", config.sbamp)

    # Report body
    if valid:
        frame = put_field(frame, "Q1", selection.q1)
        frame = put_field(frame, "Q2", selection.q2)
        frame = put_field(frame, "I12", selection.i12)
        for layer in range(config.rank):
            frame = put_field(frame, f"I13_{layer}", strongest[layer])
            frame = put_field(frame, f"K1_{layer}", k1_field(k1[layer]))
            for subband in range(SUBBANDS):
                frame |= fields[layer][subband] << subband_field_offset(subband, layer)

    return Report(
        config,
        bool(cov_found),
        bool(eig_found),
        valid,
        selection,
        accumulators,
        coef,
        powers,
        strongest,
        k1,
        order,
        slots,
        fields,
        frame,
        frame_words(frame),
    )


def report_words(cov, eig, config, lanes=16, cov_found=True, eig_found=True):
    return compute_report(cov, eig, config, lanes, cov_found, eig_found).words


# ----------------------------------------------------------------------------
# West stream beats
# ----------------------------------------------------------------------------


def pack_entry(entry):
    re, im = check_entry(entry, "stream entry")
    return (to_unsigned(im, 16) << 16) | to_unsigned(re, 16)


def unpack_entry(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def entries_to_beats(entries):
    if len(entries) % ENTRIES_PER_BEAT:
        raise ValueError("entry count is not a whole number of beats")
    beats = []
    for first in range(0, len(entries), ENTRIES_PER_BEAT):
        beat = 0
        for n in range(ENTRIES_PER_BEAT):
            beat |= pack_entry(entries[first + n]) << (32 * n)
        beats.append(beat)
    return beats


def beats_to_entries(beats):
    entries = []
    for beat in beats:
        for n in range(ENTRIES_PER_BEAT):
            entries.append(unpack_entry(beat >> (32 * n)))
    return entries


def eigenvector_entries(eig):
    """Stream order: subband, then layer, then port."""
    return [eig[s][r][p] for s in range(SUBBANDS) for r in range(LAYERS) for p in range(PORTS)]


def covariance_beats(cov):
    if len(cov) != COV_ENTRIES:
        raise ValueError(f"covariance set has {len(cov)} entries, expected {COV_ENTRIES}")
    return entries_to_beats(cov)


def eigenvector_beats(eig):
    return entries_to_beats(eigenvector_entries(eig))


def parse_covariance_beats(beats):
    if len(beats) != COV_BEATS:
        raise ValueError(f"covariance set has {len(beats)} beats, expected {COV_BEATS}")
    return beats_to_entries(beats)


def parse_eigenvector_beats(beats):
    if len(beats) != EIG_BEATS:
        raise ValueError(f"eigenvector set has {len(beats)} beats, expected {EIG_BEATS}")
    entries = beats_to_entries(beats)
    eig = zero_eigenvectors()
    for s in range(SUBBANDS):
        for r in range(LAYERS):
            first = 64 * s + 32 * r
            eig[s][r] = entries[first:first + PORTS]
    return eig


# ----------------------------------------------------------------------------
# Lane schedule
# ----------------------------------------------------------------------------


def search_passes(lanes):
    return GROUPS * GROUP_BEAMS // check_lanes(lanes)


def search_lane_beam(pass_index, lane, lanes):
    """(group, beam) of one lane in one beam-search pass."""
    if check_lanes(lanes) == 16:
        return pass_index, lane
    return pass_index // 2, 8 * (pass_index % 2) + lane


def projection_passes(lanes):
    return SUBBANDS * POLARIZATIONS * 16 // check_lanes(lanes)


@dataclass
class ProjectionJob:
    subband: int
    polarization: int
    layer: int
    beam_index: int
    part: int


def projection_lane_job(pass_index, lane, lanes):
    """Job of one lane in one projection pass; part 0 is real, 1 imaginary."""
    halves = 16 // check_lanes(lanes)
    half = pass_index % halves
    subband, polarization = divmod(pass_index // halves, POLARIZATIONS)
    job = 8 * half + lane
    return ProjectionJob(subband, polarization, job // 8, (job % 8) // 2, job % 2)


# ----------------------------------------------------------------------------
# Test case files
# ----------------------------------------------------------------------------


@dataclass
class CaseFile:
    config: Config
    cov_loaded: bool
    eig_loaded: bool
    carrier: int
    lanes: int
    cov: list
    eig: list
    words: list

    def report(self):
        found = self.carrier == self.config.carrier
        return compute_report(
            self.cov, self.eig, self.config, self.lanes, self.cov_loaded and found, self.eig_loaded and found
        )


def load_case(path):
    """Reads a tests/cases file: header, beats and expected report words."""
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    values = [int(line, 16) for line in lines]
    if len(values) != 1 + COV_BEATS + EIG_BEATS + REPORT_WORDS // 2:
        raise ValueError(f"{path}: {len(values)} words")
    header = values[0]
    words = []
    for line in values[1 + COV_BEATS + EIG_BEATS:]:
        words += [line & ((1 << 64) - 1), line >> 64]
    return CaseFile(
        Config.from_register(header & 0xFFFFFFFF),
        bool((header >> 32) & 1),
        bool((header >> 33) & 1),
        (header >> 36) & 7,
        (header >> 40) & 0xFF,
        parse_covariance_beats(values[1:1 + COV_BEATS]),
        parse_eigenvector_beats(values[1 + COV_BEATS:1 + COV_BEATS + EIG_BEATS]),
        words,
    )
