# Gyongyos-FDC reference model

import random

BINS = 256
TRANSMITTERS = 8
RECEIVERS = 4
LANES = 4
PAIRS = 4
BANKS = 4
ROWS = BINS // BANKS
GROUPS = BINS // LANES
SLOTS = 8
CYCLES = GROUPS * SLOTS
BEATS = 2 * BINS
LINKS = RECEIVERS * TRANSMITTERS

SAMPLE_BITS = 12
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
ACC_BITS = 28
OUT_SHIFT = 11
OUT_MIN = -(1 << 15)
OUT_MAX = (1 << 15) - 1

# Edges relative to a_m, the edge that samples beat 511 of block m
WRITE_DELAY = 3
READ_START = 4


# Fixed-width fields

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_sample(sample):
    real, imag = sample
    return (to_unsigned(real, SAMPLE_BITS) << SAMPLE_BITS) | to_unsigned(imag, SAMPLE_BITS)


def unpack_sample(field):
    return (to_signed(field >> SAMPLE_BITS, SAMPLE_BITS), to_signed(field, SAMPLE_BITS))


def field(word, index, bits=24):
    return (word >> (bits * index)) & ((1 << bits) - 1)


# Arrival order

def arrival_bin(index):
    """Bin carried by arrival index n, the base-4 digit reversal of n."""
    digits = [(index >> (2 * position)) & 3 for position in range(4)]
    return digits[0] * 64 + digits[1] * 16 + digits[2] * 4 + digits[3]


def arrival_order():
    return [arrival_bin(index) for index in range(BINS)]


# Spectrum beats

def spec_beats(spectra):
    """Return the 512 spec_data beats of one block, spectra[t][bin] = (I, Q)."""
    beats = []
    for index in range(BINS):
        bin_index = arrival_bin(index)
        for half in range(2):
            beat = 0
            for position in range(4):
                transmitter = 4 * half + position
                beat |= pack_sample(spectra[transmitter][bin_index]) << (24 * position)
            beats.append(beat)
    return beats


# Spectrum store

class Store:
    """Sixteen 128x64 SRAMs, sram[p][b][{buffer, row}]."""

    def __init__(self):
        self.sram = [[[None] * (2 * ROWS) for _ in range(BANKS)] for _ in range(PAIRS)]

    @staticmethod
    def beat_writes(beat_index, beat, buffer):
        """Return the (pair, bank, address, word) writes of one beat."""
        index, half = divmod(beat_index, 2)
        bin_index = arrival_bin(index)
        bank, row = bin_index % BANKS, bin_index // BANKS
        writes = []
        for pair in (2 * half, 2 * half + 1):
            low = field(beat, 2 * (pair - 2 * half))
            high = field(beat, 2 * (pair - 2 * half) + 1)
            writes.append((pair, bank, buffer * ROWS + row, low | (high << 24)))
        return writes

    def write_block(self, beats, buffer):
        for beat_index, beat in enumerate(beats):
            for pair, bank, address, word in self.beat_writes(beat_index, beat, buffer):
                self.sram[pair][bank][address] = word


# Read schedule

def slot_pair(receiver, slot):
    return (receiver + slot // 2) % PAIRS


def slot_transmitter(receiver, slot):
    return 2 * slot_pair(receiver, slot) + slot % 2


def bank_read(group, bank, offset):
    """Return (row, lane) of one bank read in group g for offset d."""
    lane = (bank + offset) % LANES
    row = ((4 * group + lane - offset) % BINS) // BANKS
    return row, lane


def cycle_reads(cycle, offsets):
    """Return the store reads of one cycle as (receiver, transmitter, pair, bank, row, lane)."""
    group, slot = divmod(cycle, SLOTS)
    reads = []
    for receiver in range(RECEIVERS):
        pair = slot_pair(receiver, slot)
        transmitter = slot_transmitter(receiver, slot)
        offset = offsets[receiver][transmitter]
        for bank in range(BANKS):
            row, lane = bank_read(group, bank, offset)
            reads.append((receiver, transmitter, pair, bank, row, lane))
    return reads


def double_buffer_margin(offsets):
    """Return the smallest gap in edges from a store read of block m to the write of block m+2.

    Block m+1 and m+2 arrive back to back, so beat q of block m+2 is sampled at
    a_m + 513 + q and written WRITE_DELAY edges later.
    """
    first_beat = {}
    for beat_index in range(BEATS):
        for pair, bank, address, _ in Store.beat_writes(beat_index, 0, 0):
            first_beat.setdefault((pair, bank, address), beat_index)
    worst = None
    for cycle in range(CYCLES):
        for _, _, pair, bank, row, _ in cycle_reads(cycle, offsets):
            read_edge = READ_START + cycle
            write_edge = BEATS + 1 + first_beat[(pair, bank, row)] + WRITE_DELAY
            margin = write_edge - read_edge
            if worst is None or margin < worst[0]:
                worst = (margin, pair, bank, row, cycle)
    return worst


# Response words

def response_address(receiver, pair, bin_index):
    return (receiver << 10) | (pair << 8) | bin_index


def response_word(s0_even, s1_even, s0_odd, s1_odd):
    """Return the 96-bit response word of links 2p and 2p+1."""
    word = 0
    for position, sample in enumerate((s0_even, s1_even, s0_odd, s1_odd)):
        word |= pack_sample(sample) << (24 * position)
    return word


def bank_location(address):
    """Return (receiver, lane, bank address, rw_addr) of a response word address."""
    receiver = address >> 10
    pair = (address >> 8) & 3
    bin_index = address & 0xFF
    lane, group = bin_index % LANES, bin_index // LANES
    bank_address = (pair << 6) | group
    return receiver, lane, bank_address, (lane << 8) | bank_address


def response_table(snapshots):
    """Build the 4096 response words from snapshots[r][t][k] = (S0, S1)."""
    table = [0] * (RECEIVERS * PAIRS * BINS)
    for receiver in range(RECEIVERS):
        for pair in range(PAIRS):
            for bin_index in range(BINS):
                even = snapshots[receiver][2 * pair][bin_index]
                odd = snapshots[receiver][2 * pair + 1][bin_index]
                address = response_address(receiver, pair, bin_index)
                table[address] = response_word(even[0], even[1], odd[0], odd[1])
    return table


def response_banks(table):
    """Return bank[r][l][{p, g}] as 128-bit words with [127:96] zero."""
    banks = [[[0] * 256 for _ in range(LANES)] for _ in range(RECEIVERS)]
    for address, word in enumerate(table):
        receiver, lane, bank_address, _ = bank_location(address)
        banks[receiver][lane][bank_address] = word & ((1 << 96) - 1)
    return banks


# Core reset

# Edges before e0 from which an accepted response word is lost
RSP_LOST = 0


def written_words(accept_edges, first_low, first_high):
    """Return the accept edges whose words are written across a core reset from e0 to e1.

    A word accepted up to e0 - 1 - RSP_LOST is written, also where a pointer
    load sent it to one bank with the word before it, and a word accepted from
    e0 - RSP_LOST to e1 - 1 is lost.
    """
    return [edge for edge in accept_edges if not first_low - RSP_LOST <= edge < first_high]


# Lane arithmetic

def interpolate(current, other, weight):
    """Return S_cur + floor(w * (S_oth - S_cur) / 64) for one component."""
    return current + ((weight * (other - current)) >> 6)


def link_response(s0, s1, current_slot, weight):
    cur, oth = (s1, s0) if current_slot else (s0, s1)
    return (interpolate(cur[0], oth[0], weight), interpolate(cur[1], oth[1], weight))


def complex_multiply(response, sample):
    hr, hi = response
    xr, xi = sample
    return (hr * xr - hi * xi, hr * xi + hi * xr)


def round_saturate(value):
    """Round half up by 2^11, then saturate to 16 bits."""
    rounded = (value + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT
    return max(OUT_MIN, min(OUT_MAX, rounded))


def check_accumulator(acc):
    for part in acc:
        if to_signed(part, ACC_BITS) != part:
            raise OverflowError("accumulator exceeds %d bits: %d" % (ACC_BITS, part))


# Link registers

class LinkSet:
    """Offset d, weight w, current slot c and phase correction e of the 32 links, indexed [r][t]."""

    def __init__(self, offsets=None, weights=None, current=None, correct=None):
        zero = [[0] * TRANSMITTERS for _ in range(RECEIVERS)]
        self.offsets = offsets or [row[:] for row in zero]
        self.weights = weights or [row[:] for row in zero]
        self.current = current or [row[:] for row in zero]
        self.correct = correct or [row[:] for row in zero]

    def copy(self):
        return LinkSet([row[:] for row in self.offsets], [row[:] for row in self.weights],
                       [row[:] for row in self.current], [row[:] for row in self.correct])

    def register(self, receiver, transmitter):
        """Return the LINK[i] register value, i = 8r + t."""
        return (self.offsets[receiver][transmitter]
                | (self.weights[receiver][transmitter] << 8)
                | (self.current[receiver][transmitter] << 16)
                | (self.correct[receiver][transmitter] << 17))


# Phase correction

def zero_phase():
    return [[0] * TRANSMITTERS for _ in range(RECEIVERS)]


def next_phase(phase, links):
    """Return the phase bits of a block start after block 0 that loads links.

    Each bit takes its XOR with bit 0 of the link's offset in links, so the
    phase of block m is the parity of d(1) + ... + d(m).
    """
    return [[phase[receiver][transmitter] ^ (links.offsets[receiver][transmitter] & 1)
             for transmitter in range(TRANSMITTERS)] for receiver in range(RECEIVERS)]


def link_sign(links, phase, receiver, transmitter):
    """Return -1 where the link's correction bit and phase bit are both 1, else 1."""
    if phase is not None and links.correct[receiver][transmitter] and phase[receiver][transmitter]:
        return -1
    return 1


# Direct formula

def compute_direct(spectra, links, table, phase=None):
    """Return Y[r][k] = round_saturate(sum over t of s_rt H_rt[k] * X_t[(k - d_rt) mod 256]).

    s_rt is -1 where the link's correction bit and its phase bit are 1, else 1.
    """
    result = []
    for receiver in range(RECEIVERS):
        row = []
        for bin_index in range(BINS):
            acc = [0, 0]
            for transmitter in range(TRANSMITTERS):
                word = table[response_address(receiver, transmitter // 2, bin_index)]
                half = transmitter % 2
                s0 = unpack_sample(field(word, 2 * half))
                s1 = unpack_sample(field(word, 2 * half + 1))
                response = link_response(s0, s1, links.current[receiver][transmitter],
                                         links.weights[receiver][transmitter])
                offset = links.offsets[receiver][transmitter]
                sample = spectra[transmitter][(bin_index - offset) % BINS]
                product = complex_multiply(response, sample)
                sign = link_sign(links, phase, receiver, transmitter)
                acc[0] += sign * product[0]
                acc[1] += sign * product[1]
            check_accumulator(acc)
            row.append((round_saturate(acc[0]), round_saturate(acc[1])))
        result.append(row)
    return result


# Scheduled fabric

class ReadLog:
    """Counts of store reads, link uses and response word reads of one block."""

    def __init__(self):
        self.store_reads = []
        self.link_uses = {}
        self.word_reads = {}


def compute_scheduled(store, buffer, links, banks, log=None, phase=None):
    """Walk the 512-cycle schedule and return Y[r][k] as the lanes produce it."""
    result = [[None] * BINS for _ in range(RECEIVERS)]
    acc = [[[0, 0] for _ in range(LANES)] for _ in range(RECEIVERS)]
    held = [[None] * LANES for _ in range(RECEIVERS)]
    for cycle in range(CYCLES):
        group, slot = divmod(cycle, SLOTS)
        lane_samples = [[None] * LANES for _ in range(RECEIVERS)]
        sram_reads = {}

        # Read the store and rotate onto the lanes
        for receiver, transmitter, pair, bank, row, lane in cycle_reads(cycle, links.offsets):
            key = (pair, bank)
            sram_reads[key] = sram_reads.get(key, 0) + 1
            word = store.sram[pair][bank][buffer * ROWS + row]
            lane_samples[receiver][lane] = unpack_sample(field(word, transmitter % 2))
        if log is not None:
            log.store_reads.append(sram_reads)

        for receiver in range(RECEIVERS):
            transmitter = slot_transmitter(receiver, slot)
            pair = transmitter // 2
            half = transmitter % 2
            for lane in range(LANES):
                bin_index = 4 * group + lane

                # Read the response bank at even slots and hold the word
                if slot % 2 == 0:
                    held[receiver][lane] = banks[receiver][lane][(pair << 6) | group]
                    if log is not None:
                        key = (receiver, lane, (pair << 6) | group)
                        log.word_reads[key] = log.word_reads.get(key, 0) + 1
                word = held[receiver][lane]

                s0 = unpack_sample(field(word, 2 * half))
                s1 = unpack_sample(field(word, 2 * half + 1))
                response = link_response(s0, s1, links.current[receiver][transmitter],
                                         links.weights[receiver][transmitter])
                # A negated beat inverts the sample's digit signs, so the product is -H X
                sample = lane_samples[receiver][lane]
                if link_sign(links, phase, receiver, transmitter) < 0:
                    sample = (-sample[0], -sample[1])
                product = complex_multiply(response, sample)
                if slot == 0:
                    acc[receiver][lane] = [0, 0]
                acc[receiver][lane][0] += product[0]
                acc[receiver][lane][1] += product[1]
                if log is not None:
                    key = (receiver, transmitter, bin_index)
                    log.link_uses[key] = log.link_uses.get(key, 0) + 1

                # Emit the bin after slot 7
                if slot == SLOTS - 1:
                    check_accumulator(acc[receiver][lane])
                    result[receiver][bin_index] = (round_saturate(acc[receiver][lane][0]),
                                                   round_saturate(acc[receiver][lane][1]))
    return result


# Output beats

def out_beat(bins):
    """Pack one bin of each receiver into a 128-bit out_data beat."""
    beat = 0
    for receiver, (real, imag) in enumerate(bins):
        word = (to_unsigned(real, 16) << 16) | to_unsigned(imag, 16)
        beat |= word << (32 * receiver)
    return beat


def out_beats(result):
    """Return the 256 out_data beats of one block in natural bin order."""
    return [out_beat([result[receiver][bin_index] for receiver in range(RECEIVERS)])
            for bin_index in range(BINS)]


# Whole fabric

class Fabric:
    """Blocks in, out beats out, with a staging and an active link set."""

    def __init__(self):
        self.store = Store()
        self.table = [0] * (RECEIVERS * PAIRS * BINS)
        self.staging = LinkSet()
        self.active = LinkSet()
        self.phase = zero_phase()
        self.pending = False
        self.block_count = 0

    def write_response(self, address, word):
        self.table[address % len(self.table)] = word & ((1 << 96) - 1)

    def commit(self):
        self.pending = True

    def withdraw(self):
        """Drop a COMMIT that no block has taken, and return whether there was one (OKAY)."""
        dropped = self.pending
        self.pending = False
        return dropped

    def core_reset(self):
        """Clear the active set, the phase bits and the block count, keep staging, PENDING and SRAMs.

        The next block is block 0 again, with phase 0.
        """
        self.active = LinkSet()
        self.phase = zero_phase()
        self.block_count = 0

    def cfg_reset(self):
        """Clear staging and PENDING, keep the active set and the phase bits."""
        self.staging = LinkSet()
        self.pending = False

    def block(self, beats):
        """Store one block of 512 beats and return its 256 out beats.

        The block start loads the staging set if a COMMIT is pending. After
        block 0 it then XORs each phase bit with bit 0 of the offset that the
        block is read with.
        """
        if self.pending:
            self.active = self.staging.copy()
            self.pending = False
        if self.block_count:
            self.phase = next_phase(self.phase, self.active)
        buffer = self.block_count % 2
        self.store.write_block(beats, buffer)
        result = compute_scheduled(self.store, buffer, self.active, response_banks(self.table),
                                   phase=self.phase)
        self.block_count += 1
        return out_beats(result)


# Random stimulus

def random_sample(generator):
    return (generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.randint(SAMPLE_MIN, SAMPLE_MAX))


def random_spectra(generator):
    return [[random_sample(generator) for _ in range(BINS)] for _ in range(TRANSMITTERS)]


def random_snapshots(generator):
    return [[[(random_sample(generator), random_sample(generator)) for _ in range(BINS)]
             for _ in range(TRANSMITTERS)] for _ in range(RECEIVERS)]


def random_links(generator, offsets=None):
    if offsets is None:
        offsets = [[generator.randrange(BINS) for _ in range(TRANSMITTERS)]
                   for _ in range(RECEIVERS)]
    weights = [[generator.randrange(64) for _ in range(TRANSMITTERS)] for _ in range(RECEIVERS)]
    current = [[generator.randrange(2) for _ in range(TRANSMITTERS)] for _ in range(RECEIVERS)]
    return LinkSet(offsets, weights, current)


def uniform_offsets(offset):
    return [[offset] * TRANSMITTERS for _ in range(RECEIVERS)]


def make_generator(seed):
    return random.Random(seed)
