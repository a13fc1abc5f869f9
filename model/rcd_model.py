"""Bit-exact transaction model of the Pokeweed-RCD ranging code detector.

Beats go through ingest, which follows the start marks, captures the
configuration, matches tones to the tile map and turns symbol 1 back the way
the block does. Every
region that completes is then run through the detector with the plan's
integer arithmetic, and the model returns the report words in the order in
which the block sends them. Cycle timing and back-pressure are not modelled.
"""

NUM_CODES = 256
NUM_TILES = 36
NUM_POSITIONS = 144
TONES_PER_TILE = 4
PACKET_BEATS = 12
MAP_BEATS = 9
MAX_USERS = 4
INPUT_QUEUE = 2
PRBS_MASK = 0x7FFF
ENERGY_MAX = (1 << 24) - 1
TONE_MIN = -2048
TONE_MAX = 2047
ROUNDED_MIN = -512
ROUNDED_MAX = 511
UNIT_COEFFICIENT = 16384
COEFFICIENT_SHIFT = 14
IDENTITY = ((UNIT_COEFFICIENT, 0),) * 3

CORDIC_WIDTH = 36
ANGLE_WIDTH = 16
QUARTER_TURN = 16384
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Codes

def prbs_bits(seed, count):
    state = seed & PRBS_MASK
    bits = []
    for _ in range(count):
        bit = (state ^ (state >> 3) ^ (state >> 6) ^ (state >> 14)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & PRBS_MASK
    return bits


_chip_cache = {}


def code_chips(seed):
    """Chips of every code for one seed, +1 or -1, indexed [code][position]."""
    seed &= PRBS_MASK
    if seed not in _chip_cache:
        bits = prbs_bits(seed, NUM_CODES * NUM_POSITIONS)
        _chip_cache[seed] = [
            tuple(1 - 2 * bit for bit in bits[code * NUM_POSITIONS:(code + 1) * NUM_POSITIONS])
            for code in range(NUM_CODES)
        ]
    return _chip_cache[seed]


# Beat formats

def tone_beat(subcarrier, antenna0, antenna1, symbol=0, start=False):
    """Tone beat word. antenna0 and antenna1 are (I, Q) pairs."""
    word = antenna0[0] & 0xFFF
    word |= (antenna0[1] & 0xFFF) << 12
    word |= (antenna1[0] & 0xFFF) << 24
    word |= (antenna1[1] & 0xFFF) << 36
    word |= (subcarrier & 0x7FF) << 48
    word |= (symbol & 1) << 59
    word |= int(start) << 62
    return word


def config_packet(seed, factor, limit, starts, coefficients=IDENTITY):
    """The twelve beat words of a configuration packet, start mark on the first.

    coefficients holds (Cp, Sp) for tile positions 1 to 3.
    """
    words = [(1 << 63) | (1 << 62) | (seed & PRBS_MASK) | (factor & 0xFF) << 16
             | (limit & 0x7) << 24]
    for beat in range(1, MAP_BEATS + 1):
        word = 1 << 63
        for field in range(4):
            word |= (starts[4 * (beat - 1) + field] & 0x7FF) << (12 * field)
        words.append(word)
    fields = [value for pair in coefficients for value in pair]
    for beat in range(2):
        word = 1 << 63
        for field in range(3):
            word |= (fields[3 * beat + field] & 0xFFFF) << (16 * field)
        words.append(word)
    return words


def beat_tones(data):
    fields = [signed(data >> shift, 12) for shift in (0, 12, 24, 36)]
    return (fields[0], fields[1]), (fields[2], fields[3])


# Ingest

def turn_back(tone, cosine, sine):
    """Symbol-1 tone times (cosine - j sine) / 2^14, rounded and saturated."""
    tone_i, tone_q = tone
    rounding = 1 << (COEFFICIENT_SHIFT - 1)
    return (clamp((tone_i * cosine + tone_q * sine + rounding) >> COEFFICIENT_SHIFT, TONE_MIN, TONE_MAX),
            clamp((tone_q * cosine - tone_i * sine + rounding) >> COEFFICIENT_SHIFT, TONE_MIN, TONE_MAX))


class Config:
    def __init__(self):
        self.seed = 0
        self.factor = 0
        self.limit = 0
        self.starts = [0] * NUM_TILES
        self.coefficients = [0] * 6

    def copy(self):
        other = Config()
        other.seed = self.seed
        other.factor = self.factor
        other.limit = self.limit
        other.starts = list(self.starts)
        other.coefficients = list(self.coefficients)
        return other

    def take_beat(self, index, data):
        if index == 0:
            self.seed = data & PRBS_MASK
            self.factor = (data >> 16) & 0xFF
            self.limit = (data >> 24) & 0x7
        elif index <= MAP_BEATS:
            for field in range(4):
                self.starts[4 * (index - 1) + field] = (data >> (12 * field)) & 0x7FF
        elif index < PACKET_BEATS:
            for field in range(3):
                self.coefficients[3 * (index - MAP_BEATS - 1) + field] = signed(data >> (16 * field), 16)

    def correction(self, tone_position):
        """(Cp, Sp) for tile position p of 1 to 3."""
        return tuple(self.coefficients[2 * tone_position - 2:2 * tone_position])

    def subcarrier(self, position):
        return self.starts[position // TONES_PER_TILE] + position % TONES_PER_TILE


class Region:
    """One region slot: captured configuration, tones[symbol][antenna][position]."""

    def __init__(self, number, config):
        self.number = number
        self.config = config
        self.missing = False
        self.tones = [[[(0, 0)] * NUM_POSITIONS for _ in range(2)] for _ in range(2)]


class Ingest:
    """Framing, packet decode and tone matching, one beat at a time."""

    def __init__(self):
        self.config = Config()
        self.config_valid = False
        self.region_count = 0
        self.unit = None
        self.packet_index = 0
        self.region = None
        self.symbol = 0
        self.position = 0
        self.waiting_for_symbol1 = False
        self.completed = []
        self.opened = None

    def take(self, last, data):
        self.opened = None
        marked = (data >> 62) & 1
        if marked:
            self.end_unit()
            self.start_unit(data)
        elif self.unit == "packet":
            self.packet_beat(data)
        elif self.unit == "symbol":
            self.match_tone(data)
        if last and self.unit is not None:
            self.finish_unit(last)
        completed, self.completed = self.completed, []
        return completed

    # unit boundaries

    def start_unit(self, data):
        if (data >> 63) & 1:
            self.close_waiting_region()
            self.unit = "packet"
            self.packet_index = 0
            self.config_valid = False
            self.config.take_beat(0, data)
            return
        symbol = (data >> 59) & 1
        if symbol == 0:
            self.close_waiting_region()
            if not self.config_valid:
                self.unit = "drop"
                return
            self.region = Region(self.region_count, self.config.copy())
            self.opened = self.region
            self.region_count = (self.region_count + 1) & 0xFF
        elif not self.waiting_for_symbol1:
            self.unit = "drop"
            return
        self.waiting_for_symbol1 = False
        self.unit = "symbol"
        self.symbol = symbol
        self.position = 0
        self.match_tone(data)

    def finish_unit(self, last):
        if self.unit == "packet" and self.packet_index == PACKET_BEATS - 1 and last:
            self.config_valid = True
        if self.unit == "symbol":
            self.end_symbol()
        self.unit = None

    def end_unit(self):
        """A start mark ends the open unit as if tone_last came on the beat before."""
        if self.unit == "symbol":
            self.end_symbol()
        self.unit = None

    def end_symbol(self):
        while self.position < NUM_POSITIONS:
            self.write_zero()
        if self.symbol == 0:
            self.waiting_for_symbol1 = True
        else:
            self.completed.append(self.region)
            self.region = None

    def close_waiting_region(self):
        if self.waiting_for_symbol1:
            self.waiting_for_symbol1 = False
            self.symbol = 1
            self.position = 0
            self.end_symbol()

    # packets

    def packet_beat(self, data):
        self.packet_index += 1
        if self.packet_index < PACKET_BEATS:
            self.config.take_beat(self.packet_index, data)

    # tone matching

    def write_zero(self):
        self.write_tones((0, 0), (0, 0))
        self.region.missing = True

    def write_tones(self, antenna0, antenna1):
        self.region.tones[self.symbol][0][self.position] = antenna0
        self.region.tones[self.symbol][1][self.position] = antenna1
        self.position += 1

    def keep_tones(self, antenna0, antenna1):
        tone_position = self.position % TONES_PER_TILE
        if self.symbol == 1 and tone_position > 0:
            cosine, sine = self.region.config.correction(tone_position)
            antenna0 = turn_back(antenna0, cosine, sine)
            antenna1 = turn_back(antenna1, cosine, sine)
        self.write_tones(antenna0, antenna1)

    def match_tone(self, data):
        subcarrier = (data >> 48) & 0x7FF
        config = self.region.config
        while self.position < NUM_POSITIONS and subcarrier > config.subcarrier(self.position):
            self.write_zero()
        if self.position < NUM_POSITIONS and subcarrier == config.subcarrier(self.position):
            self.keep_tones(*beat_tones(data))


# Sweep energies

def tile_sum(tones, chips, tile):
    total_i = 0
    total_q = 0
    for position in range(TONES_PER_TILE * tile, TONES_PER_TILE * tile + TONES_PER_TILE):
        tone_i, tone_q = tones[position]
        total_i += chips[position] * tone_i
        total_q += chips[position] * tone_q
    return total_i, total_q


def rounded_sum(total):
    return clamp((total + 8) >> 4, ROUNDED_MIN, ROUNDED_MAX)


def energy_term(total_i, total_q):
    return rounded_sum(total_i) ** 2 + rounded_sum(total_q) ** 2


def code_energy(region_tones, chips):
    energy = 0
    for symbol_tones in region_tones:
        for tones in symbol_tones:
            for tile in range(NUM_TILES):
                energy += energy_term(*tile_sum(tones, chips, tile))
    return min(energy, ENERGY_MAX)


def sweep(region_tones, chips_by_code):
    return [code_energy(region_tones, chips) for chips in chips_by_code]


# Threshold and peak

def energy_mean(energies):
    return sum(energies) >> 8


def pick_code(energies, factor, reported):
    """Strongest unreported code above the threshold, or None."""
    threshold = (sum(energies) * factor) >> 12
    chosen = None
    for code, energy in enumerate(energies):
        if code in reported or energy <= threshold:
            continue
        if chosen is None or energy > energies[chosen]:
            chosen = code
    return chosen


# Estimate, residual and slope

def despread(tones, chips, tile):
    return [(chips[position] * tones[position][0], chips[position] * tones[position][1])
            for position in range(TONES_PER_TILE * tile, TONES_PER_TILE * tile + TONES_PER_TILE)]


def tile_estimate(despread_tones):
    total_i = sum(tone[0] for tone in despread_tones)
    total_q = sum(tone[1] for tone in despread_tones)
    return (total_i + 2) >> 2, (total_q + 2) >> 2


def residual(tone, chip, estimate):
    return (clamp(tone[0] - chip * estimate[0], TONE_MIN, TONE_MAX),
            clamp(tone[1] - chip * estimate[1], TONE_MIN, TONE_MAX))


def slope_terms(despread_tones):
    real = 0
    imag = 0
    for first, second in zip(despread_tones, despread_tones[1:]):
        real += first[0] * second[0] + first[1] * second[1]
        imag += first[0] * second[1] - first[1] * second[0]
    return real, imag


def estimate_and_cancel(region_tones, chips, write_residuals):
    """Slope sums (P_0, P_1) of the chosen code, residuals written in place."""
    slopes = []
    for symbol_tones in region_tones:
        slope_real = 0
        slope_imag = 0
        for tones in symbol_tones:
            for tile in range(NUM_TILES):
                despread_tones = despread(tones, chips, tile)
                real, imag = slope_terms(despread_tones)
                slope_real += real
                slope_imag += imag
                if write_residuals:
                    estimate = tile_estimate(despread_tones)
                    for position in range(TONES_PER_TILE * tile, TONES_PER_TILE * (tile + 1)):
                        tones[position] = residual(tones[position], chips[position], estimate)
        slopes.append((slope_real, slope_imag))
    return slopes


# CORDIC

def wrap_angle(angle):
    return signed(angle, ANGLE_WIDTH)


def wrap_word(value):
    return signed(value, CORDIC_WIDTH)


def cordic_vector(x, y):
    x = wrap_word(x)
    y = wrap_word(y)
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, wrap_word(-x), QUARTER_TURN
    elif x < 0:
        x, y, z = wrap_word(-y), x, -QUARTER_TURN
    for shift, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + step
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - step
        x = wrap_word(x)
        y = wrap_word(y)
        z = wrap_angle(z)
    return z


def timing_word(slope0, slope1):
    x = slope0[0] + slope1[0]
    y = slope0[1] + slope1[1]
    # V = 0 has no angle, and its timing word is 0 (plan, *Timing word*).
    if x == 0 and y == 0:
        return 0
    return cordic_vector(x, y) & 0xFFFF


# Reports

def user_report(code, timing, energy, user, region, missing):
    return (code | timing << 8 | energy << 24 | user << 48
            | (region & 0xFF) << 51 | int(missing) << 60)


def end_report(mean, users, region, missing):
    return (mean << 24 | users << 48 | (region & 0xFF) << 51
            | int(missing) << 60 | 1 << 63)


# Region sequence

def detect_region(region, trace=None):
    """Reports of one completed region. trace, if a list, collects per-user details."""
    config = region.config
    limit = min(config.limit, MAX_USERS)
    chips_by_code = code_chips(config.seed)
    tones = [[list(antenna) for antenna in symbol] for symbol in region.tones]
    reports = []
    reported = set()
    mean = 0
    for user in range(limit):
        energies = sweep(tones, chips_by_code)
        mean = energy_mean(energies)
        code = pick_code(energies, config.factor, reported)
        if trace is not None:
            trace.append({"user": user, "code": code, "mean": mean,
                          "energy": None if code is None else energies[code],
                          "energies": energies})
        if code is None:
            break
        slope0, slope1 = estimate_and_cancel(tones, chips_by_code[code], user < limit - 1)
        timing = timing_word(slope0, slope1)
        reports.append(user_report(code, timing, energies[code], user, region.number,
                                   region.missing))
        reported.add(code)
        if trace is not None:
            trace[-1].update({"timing": signed(timing, 16), "slopes": (slope0, slope1)})
    reports.append(end_report(mean, len(reported), region.number, region.missing))
    return reports


# Transactions

class Model:
    """Beats and resets in, reports out, one segment per reset."""

    def __init__(self):
        self.ingest = Ingest()
        self.regions = []
        self.starts = []

    def reset(self):
        self.ingest = Ingest()

    def beat(self, last, data):
        reports = []
        for region in self.ingest.take(last, data):
            trace = []
            reports.extend(detect_region(region, trace))
            self.regions.append((region, trace))
        return reports


def queued_behind(entries, index):
    """Beats that the input queue takes behind the region start at entries[index].

    A start that waits for a slot stays at the head of the two-beat queue, so
    the queue takes the next beat and then refuses. A gap, reset or end right
    after the start leaves nothing to take.
    """
    count = 0
    for entry in entries[index + 1:index + INPUT_QUEUE]:
        if entry[0] != "beat":
            break
        count += 1
    return count


def run(entries):
    """Run ("beat", last, data), ("reset", ...), ("gap", ...) and ("end",) entries.

    Returns ("report", word), ("boundary",) and ("end",) items in order. The
    model's starts list gets (entry index, region, queued beats) for every
    beat that opens a region.
    """
    model = Model()
    output = []
    for index, entry in enumerate(entries):
        kind = entry[0]
        if kind == "beat":
            output.extend(("report", word) for word in model.beat(entry[1], entry[2]))
            if model.ingest.opened is not None:
                model.starts.append((index, model.ingest.opened, queued_behind(entries, index)))
        elif kind == "reset":
            model.reset()
            output.append(("boundary",))
        elif kind == "end":
            output.append(("end",))
    return output, model
