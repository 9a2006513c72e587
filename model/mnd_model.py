"""Bit-exact reference model of the Palisade-MND missing-nozzle detector."""

from dataclasses import dataclass, field

INKS = 4
INK_NAMES = ("cyan", "magenta", "yellow", "black")
NOZZLES = 2048
TABLE_COLUMNS = 4096
TABLE_WORDS = 1024
BEAT_COLUMNS = 4
MAX_LINE_BEATS = 1024
SLOTS = 5
GROUP_NOZZLES = 4
MAP_WORDS = 256
MAP_NOZZLES = 8

POSITION_MAX = 0xFFFF
FRACTION_BITS = 5
NOZZLE_STEP = 1 << FRACTION_BITS

RESIDUAL_MIN = -(1 << 19)
RESIDUAL_MAX = (1 << 19) - 1
WEIGHT_MAX = (1 << 12) - 1
STATISTIC_MAX = (1 << 24) - 1

# Register map
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_COLUMNS = 0x0002
ADDR_COEF = 0x0100
ADDR_OFFSET = 0x0101
ADDR_K = 0x0102
ADDR_H = 0x0103
INK_STRIDE = 0x10
ADDR_TABLE = 0x1000
ADDR_MAP = 0x2000
ID_VALUE = 0x4D4E4401
COLUMNS_RESET = 0x0FFF0000


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# Parameters


@dataclass
class InkParameters:
    cr: int = 0
    cg: int = 0
    cb: int = 0
    off: int = 0x0FF00
    k: int = 0x10
    h: int = 0x010000

    def coef_word(self):
        return (self.cr & 0xFF) | (self.cg & 0xFF) << 8 | (self.cb & 0xFF) << 16

    def set_coef_word(self, word):
        self.cr = to_signed(word, 8)
        self.cg = to_signed(word >> 8, 8)
        self.cb = to_signed(word >> 16, 8)


def reset_parameters(ink):
    """Reset set of one ink: each absorbs a quarter of its own channel."""
    parameters = InkParameters()
    if ink == 0:
        parameters.cr = -64
    elif ink == 1:
        parameters.cg = -64
    elif ink == 2:
        parameters.cb = -64
    else:
        parameters.cr = parameters.cg = parameters.cb = -21
    return parameters


@dataclass
class ColumnRange:
    first: int = 0
    last: int = 0x0FFF

    def word(self):
        return self.first | self.last << 16

    def set_word(self, word):
        self.first = word & 0xFFF
        self.last = (word >> 16) & 0xFFF


# Beats


@dataclass
class Beat:
    """One beat: rgb[column] = (R, G, B), ref[ink][column], cov[ink][column]."""

    rgb: list
    ref: list
    cov: list

    def pack_rgb(self):
        value = 0
        for column in range(BEAT_COLUMNS):
            for channel in range(3):
                value |= (self.rgb[column][channel] & 0x3FF) << (30 * column + 10 * channel)
        return value

    def pack_ref(self):
        value = 0
        for ink in range(INKS):
            for column in range(BEAT_COLUMNS):
                value |= (self.ref[ink][column] & 0xFF) << (32 * ink + 8 * column)
        return value

    def pack_cov(self):
        value = 0
        for ink in range(INKS):
            for column in range(BEAT_COLUMNS):
                value |= (self.cov[ink][column] & 0xF) << (16 * ink + 4 * column)
        return value


# Positions


def nozzle_of(position):
    return position >> FRACTION_BITS


def fraction_of(position):
    return position & (NOZZLE_STEP - 1)


def clamp_position(table_position, previous):
    """A position never falls and never advances more than one nozzle a column."""
    if previous is None:
        return table_position
    return min(max(table_position, previous), min(previous + NOZZLE_STEP, POSITION_MAX))


def line_positions(table, column_count):
    positions = []
    previous = None
    for column in range(column_count):
        if table[column] is None:
            raise ValueError(f"column {column} reads a table word that was never written")
        previous = clamp_position(table[column], previous)
        positions.append(previous)
    return positions


def column_weighted(column, columns):
    return columns.first <= column <= columns.last


# Density and residual


def ink_density(parameters, rgb):
    red, green, blue = rgb
    accumulator = parameters.off + parameters.cr * red + parameters.cg * green + parameters.cb * blue
    return clamp(accumulator >> 8, 0, 255)


def weighted_residual(density, reference, coverage, weighted):
    if not weighted:
        return 0, 0
    return (density - reference) * coverage, coverage


# Scatter


def scatter(position, residual, weight):
    """Shares (nozzle, residual, weight) of one column; the upper share of nozzle 2047 is dropped."""
    nozzle = nozzle_of(position)
    fraction = fraction_of(position)
    residual_high = (residual * fraction) >> FRACTION_BITS
    weight_high = (weight * fraction) >> FRACTION_BITS
    shares = [(nozzle, residual - residual_high, weight - weight_high)]
    if nozzle + 1 < NOZZLES:
        shares.append((nozzle + 1, residual_high, weight_high))
    return shares


def slot_sums(first_nozzle, shares):
    sums = [[0, 0] for _ in range(SLOTS)]
    for nozzle, residual, weight in shares:
        slot = nozzle - first_nozzle
        assert 0 <= slot < SLOTS
        sums[slot][0] += residual
        sums[slot][1] += weight
    return sums


# Band sums


def band_sum_held(residual, weight):
    return residual in (RESIDUAL_MIN, RESIDUAL_MAX) or weight == WEIGHT_MAX


def add_band_sum(residual, weight, slot_residual, slot_weight):
    if band_sum_held(residual, weight):
        return residual, weight
    return (clamp(residual + slot_residual, RESIDUAL_MIN, RESIDUAL_MAX),
            clamp(weight + slot_weight, 0, WEIGHT_MAX))


# Completion


def completed_nozzles(positions, next_position, last_beat):
    """First nozzle and count of the nozzles that a beat completes."""
    first = nozzle_of(positions[0])
    if last_beat:
        end = min(nozzle_of(positions[-1]) + 1, NOZZLES - 1)
    else:
        end = nozzle_of(next_position) - 1
    return first, end - first + 1


# CUSUM


def drift(residual, weight, k):
    return -residual - ((k * weight) >> 2)


def update_statistic(statistic, z):
    return clamp(statistic + z, 0, STATISTIC_MAX)


def alarm_of(statistic, h):
    return statistic > h


# Detector


@dataclass
class NozzleState:
    residual: int = 0
    weight: int = 0
    statistic: int = 0
    alarm: bool = False


@dataclass
class Status:
    beat: int
    nozzle: int
    count: int
    alarms: int


@dataclass
class Detector:
    """Core state: the table survives a core reset, everything else does not."""

    table: list = field(default_factory=lambda: [None] * TABLE_COLUMNS)
    parameters: list = field(default_factory=lambda: [reset_parameters(ink) for ink in range(INKS)])
    columns: ColumnRange = field(default_factory=ColumnRange)
    state: list = field(default_factory=lambda: [[NozzleState() for _ in range(NOZZLES)] for _ in range(INKS)])

    def core_reset(self):
        self.parameters = [reset_parameters(ink) for ink in range(INKS)]
        self.columns = ColumnRange()
        self.state = [[NozzleState() for _ in range(NOZZLES)] for _ in range(INKS)]

    def beat_shares(self, parameters, beat, positions, first_column, columns):
        shares = [[] for _ in range(INKS)]
        for column in range(BEAT_COLUMNS):
            weighted = column_weighted(first_column + column, columns)
            for ink in range(INKS):
                density = ink_density(parameters[ink], beat.rgb[column])
                residual, weight = weighted_residual(density, beat.ref[ink][column],
                                                     beat.cov[ink][column], weighted)
                shares[ink].extend(scatter(positions[column], residual, weight))
        return shares

    def accumulate(self, ink, first_nozzle, sums):
        for slot, (slot_residual, slot_weight) in enumerate(sums):
            nozzle = first_nozzle + slot
            if nozzle >= NOZZLES:
                continue
            nozzle_state = self.state[ink][nozzle]
            nozzle_state.residual, nozzle_state.weight = add_band_sum(
                nozzle_state.residual, nozzle_state.weight, slot_residual, slot_weight)

    def score(self, parameters, nozzle):
        for ink in range(INKS):
            nozzle_state = self.state[ink][nozzle]
            z = drift(nozzle_state.residual, nozzle_state.weight, parameters[ink].k)
            nozzle_state.statistic = update_statistic(nozzle_state.statistic, z)
            nozzle_state.alarm = alarm_of(nozzle_state.statistic, parameters[ink].h)
            nozzle_state.residual = 0
            nozzle_state.weight = 0

    def alarm_bits(self, first_nozzle, count):
        bits = 0
        for slot in range(count):
            for ink in range(INKS):
                if self.state[ink][first_nozzle + slot].alarm:
                    bits |= 1 << (4 * slot + ink)
        return bits

    def run_line(self, beats, band_close):
        """Process one line and return its status cycles."""
        if not 1 <= len(beats) <= MAX_LINE_BEATS:
            raise ValueError(f"a line has 1 to {MAX_LINE_BEATS} beats, not {len(beats)}")
        parameters = [InkParameters(**vars(p)) for p in self.parameters]
        columns = ColumnRange(self.columns.first, self.columns.last)
        positions = line_positions(self.table, len(beats) * BEAT_COLUMNS)
        statuses = []
        for index, beat in enumerate(beats):
            first_column = index * BEAT_COLUMNS
            beat_positions = positions[first_column:first_column + BEAT_COLUMNS]
            first_nozzle = nozzle_of(beat_positions[0])

            shares = self.beat_shares(parameters, beat, beat_positions, first_column, columns)
            for ink in range(INKS):
                self.accumulate(ink, first_nozzle, slot_sums(first_nozzle, shares[ink]))

            last_beat = index == len(beats) - 1
            next_position = None if last_beat else positions[first_column + BEAT_COLUMNS]
            nozzle, count = completed_nozzles(beat_positions, next_position, last_beat)
            if band_close and count > 0:
                for completed in range(nozzle, nozzle + count):
                    self.score(parameters, completed)
                statuses.append(Status(index, nozzle, count, self.alarm_bits(nozzle, count)))
        return statuses

    def map_word(self, word):
        value = 0
        for slot in range(MAP_NOZZLES):
            for ink in range(INKS):
                if self.state[ink][MAP_NOZZLES * word + slot].alarm:
                    value |= 1 << (4 * slot + ink)
        return value

    def map_words(self):
        return [self.map_word(word) for word in range(MAP_WORDS)]


# Register port


@dataclass
class RegisterPort:
    """Register map of mnd_top on top of a Detector."""

    detector: Detector = field(default_factory=Detector)
    staging: int = None

    def core_reset(self):
        self.detector.core_reset()

    @staticmethod
    def ink_register(address):
        if ADDR_COEF <= address < ADDR_COEF + INKS * INK_STRIDE and (address & 0xF) < 4:
            return (address - ADDR_COEF) >> 4, address & 0xF
        return None

    def write(self, address, data):
        detector = self.detector
        data &= 0xFFFFFFFF
        ink_register = self.ink_register(address)
        if address == ADDR_COLUMNS:
            detector.columns.set_word(data)
        elif ink_register is not None:
            ink, index = ink_register
            parameters = detector.parameters[ink]
            if index == 0:
                parameters.set_coef_word(data)
            elif index == 1:
                parameters.off = to_signed(data, 20)
            elif index == 2:
                parameters.k = data & 0xFF
            else:
                parameters.h = data & 0xFFFFFF
        elif ADDR_TABLE <= address < ADDR_TABLE + 2 * TABLE_WORDS:
            word = (address - ADDR_TABLE) >> 1
            if address & 1 == 0:
                self.staging = data
            else:
                if self.staging is None:
                    raise ValueError("TABLE_HI written before any TABLE_LO")
                column = BEAT_COLUMNS * word
                detector.table[column] = self.staging & 0xFFFF
                detector.table[column + 1] = self.staging >> 16
                detector.table[column + 2] = data & 0xFFFF
                detector.table[column + 3] = data >> 16

    def read(self, address):
        """Register value, or None where it is not known (a table word never written)."""
        detector = self.detector
        ink_register = self.ink_register(address)
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return 0
        if address == ADDR_COLUMNS:
            return detector.columns.word()
        if ink_register is not None:
            ink, index = ink_register
            parameters = detector.parameters[ink]
            return (parameters.coef_word(), parameters.off & 0xFFFFF,
                    parameters.k, parameters.h)[index]
        if ADDR_TABLE <= address < ADDR_TABLE + 2 * TABLE_WORDS:
            word = (address - ADDR_TABLE) >> 1
            column = BEAT_COLUMNS * word + 2 * (address & 1)
            low, high = detector.table[column], detector.table[column + 1]
            if low is None or high is None:
                return None
            return low | high << 16
        if ADDR_MAP <= address < ADDR_MAP + MAP_WORDS:
            return detector.map_word(address - ADDR_MAP)
        return 0


def simulate(table, parameters, columns, lines):
    """Status stream and final map for a table, a parameter set per ink, a
    column range and a list of (beats, band_close) lines, from reset."""
    detector = Detector()
    detector.table = list(table)
    detector.parameters = [InkParameters(**vars(p)) for p in parameters]
    detector.columns = ColumnRange(columns[0], columns[1])
    statuses = []
    for line, (beats, band_close) in enumerate(lines):
        for status in detector.run_line(beats, band_close):
            statuses.append((line, status))
    return statuses, detector.map_words()


# Ink partition


@dataclass
class PartitionBeat:
    """A beat at an ink partition's pix_ ports, in this ink's terms.

    rgb[column] = (R, G, B); ref, cov, positions and weighted hold one value
    a column. next_position is the next beat's clamped first position, None
    on a line's last beat.
    """

    rgb: list
    ref: list
    cov: list
    positions: list
    weighted: list
    next_position: int = None


def partition_beats(beats, ink, positions, weighted):
    """The beats of a line as one ink partition sees them."""
    result = []
    for index, beat in enumerate(beats):
        first = BEAT_COLUMNS * index
        last_beat = index == len(beats) - 1
        result.append(PartitionBeat(
            rgb=[tuple(beat.rgb[column]) for column in range(BEAT_COLUMNS)],
            ref=list(beat.ref[ink]),
            cov=list(beat.cov[ink]),
            positions=list(positions[first:first + BEAT_COLUMNS]),
            weighted=[bool(flag) for flag in weighted[first:first + BEAT_COLUMNS]],
            next_position=None if last_beat else positions[first + BEAT_COLUMNS]))
    return result


def check_partition_line(beats):
    """Raise if a line breaks the order that the ingress guarantees a partition."""
    if not 1 <= len(beats) <= MAX_LINE_BEATS:
        raise ValueError(f"a line has 1 to {MAX_LINE_BEATS} beats, not {len(beats)}")
    previous = None
    for index, beat in enumerate(beats):
        for position in beat.positions:
            if previous is not None and clamp_position(position, previous) != position:
                raise ValueError(f"beat {index}: position {position:#06x} after {previous:#06x} is not clamped")
            previous = position
        if beat.next_position is not None:
            if beat.next_position != clamp_position(beat.next_position, previous):
                raise ValueError(f"beat {index}: next position {beat.next_position:#06x} is not clamped")
            if index + 1 < len(beats) and beats[index + 1].positions[0] != beat.next_position:
                raise ValueError(f"beat {index}: next position differs from the next beat's")
    if beats[-1].next_position is not None:
        raise ValueError("the last beat carries a next position")


@dataclass
class PartitionStatus:
    beat: int
    nozzle: int
    count: int
    alarms: int


@dataclass
class InkPartition:
    """One ink's band sums, statistics and alarms, as mnd_ink keeps them."""

    state: list = field(default_factory=lambda: [NozzleState() for _ in range(NOZZLES)])

    def reset(self):
        self.state = [NozzleState() for _ in range(NOZZLES)]

    def run_line(self, parameters, beats, band_close):
        """Process one line with one parameter set and return its status cycles.

        Bit s of alarms is the alarm of nozzle nozzle+s; bits from count up are 0.
        """
        check_partition_line(beats)
        statuses = []
        for index, beat in enumerate(beats):
            shares = []
            for column in range(BEAT_COLUMNS):
                density = ink_density(parameters, beat.rgb[column])
                residual, weight = weighted_residual(density, beat.ref[column], beat.cov[column],
                                                     beat.weighted[column])
                shares.extend(scatter(beat.positions[column], residual, weight))
            first_nozzle = nozzle_of(beat.positions[0])
            for slot, (slot_residual, slot_weight) in enumerate(slot_sums(first_nozzle, shares)):
                nozzle = first_nozzle + slot
                if nozzle >= NOZZLES:
                    continue
                nozzle_state = self.state[nozzle]
                nozzle_state.residual, nozzle_state.weight = add_band_sum(
                    nozzle_state.residual, nozzle_state.weight, slot_residual, slot_weight)

            last_beat = beat.next_position is None
            nozzle, count = completed_nozzles(beat.positions, beat.next_position, last_beat)
            if band_close and count > 0:
                alarms = 0
                for slot in range(count):
                    nozzle_state = self.state[nozzle + slot]
                    z = drift(nozzle_state.residual, nozzle_state.weight, parameters.k)
                    nozzle_state.statistic = update_statistic(nozzle_state.statistic, z)
                    nozzle_state.alarm = alarm_of(nozzle_state.statistic, parameters.h)
                    nozzle_state.residual = 0
                    nozzle_state.weight = 0
                    alarms |= int(nozzle_state.alarm) << slot
                statuses.append(PartitionStatus(index, nozzle, count, alarms))
        return statuses
