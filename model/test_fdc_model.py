# Reference model self-test

import sys

import numpy

import fdc_model as fdc


def report(message):
    print("model test: " + message, flush=True)


def run_block(spectra, links, table):
    """Return (scheduled, direct, log) for one block stored in buffer 0."""
    store = fdc.Store()
    store.write_block(fdc.spec_beats(spectra), 0)
    log = fdc.ReadLog()
    scheduled = fdc.compute_scheduled(store, 0, links, fdc.response_banks(table), log)
    direct = fdc.compute_direct(spectra, links, table)
    return scheduled, direct, log


def check_log(log):
    for cycle, reads in enumerate(log.store_reads):
        assert len(reads) == fdc.PAIRS * fdc.BANKS, "cycle %d reads %d SRAMs" % (cycle, len(reads))
        assert set(reads.values()) == {1}, "cycle %d reads an SRAM twice" % cycle
    expected_uses = fdc.RECEIVERS * fdc.TRANSMITTERS * fdc.BINS
    assert len(log.link_uses) == expected_uses
    assert set(log.link_uses.values()) == {1}
    assert len(log.word_reads) == fdc.RECEIVERS * fdc.LANES * 256
    assert set(log.word_reads.values()) == {1}


def test_arrival_order():
    report("arrival order is a base-4 digit reversal")
    order = fdc.arrival_order()
    assert sorted(order) == list(range(fdc.BINS))
    assert order[:6] == [0, 64, 128, 192, 16, 80]
    assert all(fdc.arrival_bin(fdc.arrival_bin(index)) == index for index in range(fdc.BINS))


def test_schedule_matches_formula_uniform_offsets():
    generator = fdc.make_generator(1)
    for offset in (0, 1, 3, 4, 252, 255):
        report("schedule against formula, every offset %d" % offset)
        spectra = fdc.random_spectra(generator)
        table = fdc.response_table(fdc.random_snapshots(generator))
        links = fdc.random_links(generator, fdc.uniform_offsets(offset))
        scheduled, direct, log = run_block(spectra, links, table)
        assert scheduled == direct
        check_log(log)


def test_schedule_matches_formula_random_offsets():
    generator = fdc.make_generator(2)
    for trial in range(4):
        report("schedule against formula, random set %d" % trial)
        spectra = fdc.random_spectra(generator)
        table = fdc.response_table(fdc.random_snapshots(generator))
        links = fdc.random_links(generator)
        scheduled, direct, log = run_block(spectra, links, table)
        assert scheduled == direct
        check_log(log)


def test_double_buffer_margin():
    report("double buffer margin with d = 252 on link (1, 1)")
    offsets = fdc.uniform_offsets(0)
    offsets[1][1] = 252
    margin, pair, bank, row, cycle = fdc.double_buffer_margin(offsets)
    assert (margin, pair, bank, row, cycle) == (1, 0, 0, 0, 511)

    report("double buffer margin over random sets")
    generator = fdc.make_generator(3)
    for _ in range(8):
        offsets = fdc.random_links(generator).offsets
        assert fdc.double_buffer_margin(offsets)[0] >= 1


def test_full_scale():
    report("full scale saturates acc.im = 2^26 to 32767")
    corner = (fdc.SAMPLE_MIN, fdc.SAMPLE_MIN)
    spectra = [[corner] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
    snapshots = [[[(corner, corner)] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
                 for _ in range(fdc.RECEIVERS)]
    table = fdc.response_table(snapshots)
    links = fdc.LinkSet()
    product = fdc.complex_multiply(corner, corner)
    assert product == (0, 1 << 23)
    assert fdc.TRANSMITTERS * product[1] == 1 << 26
    scheduled, direct, _ = run_block(spectra, links, table)
    assert scheduled == direct
    assert all(value == (0, 32767) for row in scheduled for value in row)
    assert fdc.out_beat([(0, 32767)] * 4) == int("00007fff" * 4, 16)


def test_rounding_at_half():
    report("rounding half up and saturation")
    cases = {1024: 1, 1023: 0, -1024: 0, -1025: -1, 3072: 2, -3072: -1,
             (1 << 26) - 1025: 32767, -(1 << 26): -32768}
    for value, expected in cases.items():
        assert fdc.round_saturate(value) == expected, value


def test_interpolation():
    report("interpolation with c = 1, w = 0 gives S1")
    s0, s1 = (100, -200), (-2048, 2047)
    assert fdc.link_response(s0, s1, 1, 0) == s1
    assert fdc.link_response(s0, s1, 0, 0) == s0

    report("interpolation floors the weighted difference")
    assert fdc.interpolate(0, 1, 63) == 0
    assert fdc.interpolate(0, -1, 1) == -1
    assert fdc.interpolate(-2048, 2047, 63) == -2048 + ((63 * 4095) >> 6)
    for current in (-2048, -1, 0, 2047):
        for other in (-2048, 0, 2047):
            for weight in range(64):
                value = fdc.interpolate(current, other, weight)
                assert min(current, other) <= value <= max(current, other)


def test_response_layout():
    report("response word and rw_addr layout")
    word = fdc.response_word((1, 2), (3, 4), (-1, -2), (5, 6))
    assert word >> 72 == fdc.pack_sample((5, 6))
    assert word & 0xFFFFFF == 0x001002
    assert (word >> 48) & 0xFFFFFF == 0xFFFFFE
    address = fdc.response_address(2, 3, 0x47)
    assert address == 0xB47
    assert fdc.bank_location(address) == (2, 3, (3 << 6) | 0x11, (3 << 8) | (3 << 6) | 0x11)


def test_core_reset_words():
    for length in (1, 2, 12):
        report("words accepted around a core reset of length %d" % length)
        first_low, first_high = 100, 100 + length
        edges = list(range(first_low - 3, first_high + 6))
        written = fdc.written_words(edges, first_low, first_high)
        assert written == [97, 98, 99] + list(range(first_high, first_high + 6))

    report("a load at e0 - 1 sends the words of e0 - 2 and e0 - 1 to one bank, and both are written")
    assert fdc.written_words([98, 99], 100, 101) == [98, 99]

    report("a second reset from e1 + 1 loses nothing of the first reset's words")
    edges = fdc.written_words([97, 98, 99], 100, 101)
    assert fdc.written_words(edges, 102, 108) == [97, 98, 99]


def test_fabric_two_blocks():
    report("fabric runs two blocks with a COMMIT between them")
    generator = fdc.make_generator(4)
    fabric = fdc.Fabric()
    snapshots = fdc.random_snapshots(generator)
    for address, word in enumerate(fdc.response_table(snapshots)):
        fabric.write_response(address, word)
    fabric.staging = fdc.random_links(generator)
    fabric.commit()
    for block in range(2):
        spectra = fdc.random_spectra(generator)
        beats = fabric.block(fdc.spec_beats(spectra))
        expected = fdc.out_beats(fdc.compute_direct(spectra, fabric.active, fabric.table))
        assert beats == expected, "block %d" % block


def test_fabric_withdraw():
    report("a withdrawn COMMIT is never applied, and the corrected set is")
    generator = fdc.make_generator(6)
    fabric = fdc.Fabric()
    for address, word in enumerate(fdc.response_table(fdc.random_snapshots(generator))):
        fabric.write_response(address, word)
    assert not fabric.withdraw(), "withdraw with nothing pending"
    old = fabric.active
    fabric.staging = fdc.random_links(generator)
    fabric.commit()
    assert fabric.withdraw(), "withdraw of a pending COMMIT"
    assert not fabric.withdraw(), "second withdraw"

    # the next block keeps the old set
    spectra = fdc.random_spectra(generator)
    beats = fabric.block(fdc.spec_beats(spectra))
    assert fabric.active is old
    assert beats == fdc.out_beats(fdc.compute_direct(spectra, old, fabric.table))

    # correct one link, commit again, and the block takes it
    fabric.staging.offsets[2][5] = (fabric.staging.offsets[2][5] + 1) % fdc.BINS
    fabric.commit()
    spectra = fdc.random_spectra(generator)
    beats = fabric.block(fdc.spec_beats(spectra))
    assert fabric.active.offsets == fabric.staging.offsets
    assert beats == fdc.out_beats(fdc.compute_direct(spectra, fabric.staging, fabric.table))
    assert not fabric.withdraw(), "withdraw after the block took the set"


def quantize(values, scale):
    return [(int(round(value.real * scale)), int(round(value.imag * scale))) for value in values]


def test_odd_offset_sign():
    """Compare a bin offset with a continuous frequency shift over two blocks.

    With a 128-sample hop, block m starts at sample 128 m, so a continuous
    shift by d bins multiplies block m's spectrum by exp(j pi d m). The fabric
    shifts bins only, so for an odd d its output matches the continuous shift
    in even blocks and is its negative in odd blocks. An even d matches both.
    """
    generator = numpy.random.default_rng(5)
    samples = generator.normal(size=384) + 1j * generator.normal(size=384)
    time = numpy.arange(384)
    for offset, odd in ((3, True), (4, False)):
        report("offset %d over two blocks with a 128-sample hop" % offset)
        shifted = samples * numpy.exp(2j * numpy.pi * offset * time / fdc.BINS)
        signs = []
        for block in range(2):
            window = slice(128 * block, 128 * block + fdc.BINS)
            spectrum = numpy.fft.fft(samples[window])
            reference = numpy.fft.fft(shifted[window])
            scale = 1500 / numpy.max(numpy.abs(numpy.concatenate([spectrum.real, spectrum.imag])))

            # Use H = (-2048, 0) on link (0, 0), which gives Y = -X exactly
            spectra = [[(0, 0)] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
            spectra[0] = quantize(spectrum, scale)
            snapshots = [[[((0, 0), (0, 0))] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
                         for _ in range(fdc.RECEIVERS)]
            snapshots[0][0] = [((-2048, 0), (0, 0))] * fdc.BINS
            offsets = fdc.uniform_offsets(0)
            offsets[0][0] = offset
            links = fdc.LinkSet(offsets)
            scheduled, direct, _ = run_block(spectra, links, fdc.response_table(snapshots))
            assert scheduled == direct

            output = numpy.array([complex(*value) for value in scheduled[0]])
            expected = -numpy.array([complex(*value) for value in quantize(reference, scale)])
            if numpy.max(numpy.abs(output - expected)) <= 2:
                signs.append(1)
            elif numpy.max(numpy.abs(output + expected)) <= 2:
                signs.append(-1)
            else:
                raise AssertionError("block %d matches neither sign" % block)
        report("offset %d signs against the continuous shift %s" % (offset, signs))
        assert signs == ([1, -1] if odd else [1, 1])


def read_block(fabric, beats):
    """Store and read one block with the fabric's active set and phase bits as they stand."""
    buffer = fabric.block_count % 2
    fabric.store.write_block(beats, buffer)
    result = fdc.compute_scheduled(fabric.store, buffer, fabric.active, fdc.response_banks(fabric.table),
                                   phase=fabric.phase)
    fabric.block_count += 1
    return fdc.out_beats(result)


class ActiveParityFabric(fdc.Fabric):
    """A wrong fabric whose phase of block m is the parity of d(0) to d(m - 1)."""

    def block(self, beats):
        # XOR with the active set before the COMMIT's load
        self.phase = fdc.next_phase(self.phase, self.active)
        if self.pending:
            self.active = self.staging.copy()
            self.pending = False
        return read_block(self, beats)


class BlockZeroParityFabric(fdc.Fabric):
    """A wrong fabric whose phase of block m is the parity of d(0) to d(m)."""

    def block(self, beats):
        # XOR with the loaded offset at block 0 too
        if self.pending:
            self.active = self.staging.copy()
            self.pending = False
        self.phase = fdc.next_phase(self.phase, self.active)
        return read_block(self, beats)


def kept_half_signs(offsets, correct, fabric_class=fdc.Fabric):
    """Run link (0, 0) through a fabric over len(offsets) blocks, block m read with offsets[m].

    Overlap-save keeps samples 128 to 255 of each block's inverse transform,
    which are input samples 128 (m + 1) to 128 (m + 1) + 127. The reference
    shifts them by offsets[m] bins with its phase carried on from the kept
    half before. Block 0 is read unnegated, so the reference has phase 0 at
    sample 0. Return the sign of each kept half against the reference.
    """
    generator = numpy.random.default_rng(7)
    fabric = fabric_class()
    snapshots = [[[((0, 0), (0, 0))] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
                 for _ in range(fdc.RECEIVERS)]

    # Use H = (-2048, 0) on link (0, 0), which gives Y = -X exactly
    snapshots[0][0] = [((-2048, 0), (0, 0))] * fdc.BINS
    for address, word in enumerate(fdc.response_table(snapshots)):
        fabric.write_response(address, word)

    length = 128 * (len(offsets) + 1)
    samples = generator.normal(size=length) + 1j * generator.normal(size=length)
    time = numpy.arange(128)
    phase = numpy.pi * offsets[0]
    signs = []
    for block, offset in enumerate(offsets):
        links = fdc.LinkSet()
        links.offsets[0][0] = offset
        links.correct[0][0] = correct
        fabric.staging = links
        fabric.commit()

        # Send the block's transform and check the fabric against the formula
        spectrum = numpy.fft.fft(samples[128 * block:128 * block + fdc.BINS])
        scale = 1500 / numpy.max(numpy.abs(numpy.concatenate([spectrum.real, spectrum.imag])))
        spectra = [[(0, 0)] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
        spectra[0] = quantize(spectrum, scale)
        beats = fabric.block(fdc.spec_beats(spectra))
        assert beats == fdc.out_beats(fdc.compute_direct(spectra, fabric.active, fabric.table, fabric.phase))

        # Compare the kept half with the continuous shift
        output = numpy.array([complex(fdc.to_signed(beat >> 16, 16), fdc.to_signed(beat, 16)) for beat in beats])
        kept = numpy.fft.ifft(output)[128:]
        reference = samples[128 * (block + 1):128 * (block + 2)] * numpy.exp(
            1j * (phase + 2 * numpy.pi * offset * time / fdc.BINS))
        expected = -scale * reference
        phase += numpy.pi * offset

        # Every bin is rounded by at most half an LSB a component, so a kept
        # sample lies within 0.71 LSB of the exact shift.
        if numpy.max(numpy.abs(kept - expected)) <= 1:
            signs.append(1)
        elif numpy.max(numpy.abs(kept + expected)) <= 1:
            signs.append(-1)
        else:
            raise AssertionError("block %d matches neither sign" % block)
    return signs


def test_phase_correction_constant_offset():
    for offset in (3, 4, 0, 255):
        report("constant offset %d over four blocks with the phase correction set" % offset)
        assert kept_half_signs([offset] * 4, 1) == [1, 1, 1, 1]

    report("constant offset 3 over four blocks without it")
    assert kept_half_signs([3] * 4, 0) == [1, -1, 1, -1]
    report("constant offset 4 over four blocks without it")
    assert kept_half_signs([4] * 4, 0) == [1, 1, 1, 1]

    report("constant offset 3 on a fabric whose phase takes d(0) too")
    assert kept_half_signs([3] * 4, 1, BlockZeroParityFabric) == [-1, -1, -1, -1]


def test_phase_correction_doppler_track():
    track = [4, 4, 5, 5, 6, 7, 7, 8]
    report("Doppler track %s with the phase correction set" % track)
    signs = kept_half_signs(track, 1)
    report("signs against the continuous shift %s" % signs)
    assert signs == [1] * len(track)

    report("Doppler track %s on a fabric whose phase takes the active offset before the load" % track)
    signs = kept_half_signs(track, 1, ActiveParityFabric)
    report("signs against the continuous shift %s" % signs)
    assert signs == [1, 1, -1, -1, 1, -1, -1, 1]


STEP_TRACKS = [
    ("odd step 3 to 4 at block 1", [3, 4, 4, 4]),
    ("odd step 3 to 4 at block 2", [3, 3, 4, 4]),
    ("odd step 4 to 3 at block 1", [4, 3, 3, 3]),
    ("odd step 4 to 3 at block 2", [4, 4, 3, 3]),
    ("odd step 0 to 255 at block 3", [0, 0, 0, 255]),
    ("even step 3 to 5 at block 1", [3, 5, 5, 5]),
    ("even step 4 to 6 at block 2", [4, 4, 6, 6]),
    ("even step 1 to 255 at block 3", [1, 1, 1, 255]),
    ("a step at every block", [1, 2, 4, 7, 6]),
]


def test_phase_correction_steps():
    for name, track in STEP_TRACKS:
        report("%s, with the phase correction set" % name)
        assert kept_half_signs(track, 1) == [1] * len(track), name

    # Expect a negated block wherever d(m) and d(0) differ in parity
    failed = 0
    for name, track in STEP_TRACKS:
        signs = kept_half_signs(track, 1, ActiveParityFabric)
        report("%s, on a fabric whose phase takes the active offset before the load: signs %s"
               % (name, signs))
        assert signs == [(-1) ** ((track[0] + offset) % 2) for offset in track], name
        failed += signs != [1] * len(track)
    report("that fabric fails %d of %d tracks" % (failed, len(STEP_TRACKS)))
    assert failed == 6

    # Expect every block negated where d(0) is odd
    failed = 0
    for name, track in STEP_TRACKS:
        signs = kept_half_signs(track, 1, BlockZeroParityFabric)
        report("%s, on a fabric whose phase takes d(0) too: signs %s" % (name, signs))
        assert signs == [(-1) ** (track[0] % 2)] * len(track), name
        failed += signs != [1] * len(track)
    report("that fabric fails %d of %d tracks" % (failed, len(STEP_TRACKS)))
    assert failed == 5


def offset_parity(history):
    """Return the parity of each link's offsets over history[1:], block 0 left out."""
    return [[sum(offsets[receiver][transmitter] for offsets in history[1:]) % 2
             for transmitter in range(fdc.TRANSMITTERS)] for receiver in range(fdc.RECEIVERS)]


def test_phase_bits_and_resets():
    generator = fdc.make_generator(8)
    fabric = fdc.Fabric()
    for address, word in enumerate(fdc.response_table(fdc.random_snapshots(generator))):
        fabric.write_response(address, word)

    def random_set():
        links = fdc.random_links(generator)
        links.correct = [[generator.randrange(2) for _ in range(fdc.TRANSMITTERS)] for _ in range(fdc.RECEIVERS)]
        return links

    def check_block(history, label):
        spectra = fdc.random_spectra(generator)
        beats = fabric.block(fdc.spec_beats(spectra))
        expected = offset_parity(history)
        assert fabric.phase == expected, label
        assert beats == fdc.out_beats(fdc.compute_direct(spectra, fabric.active, fabric.table, expected)), label

    # Commit a new set at every block start
    report("a block start that takes a COMMIT reads the new d and e, and its phase includes the new d")
    history = []
    for block in range(4):
        links = random_set()
        fabric.staging = links
        fabric.commit()
        history.append(links.offsets)
        check_block(history, "block %d" % block)
        assert fabric.active.offsets == links.offsets and fabric.active.correct == links.correct

    report("a block start without a COMMIT takes the active offsets")
    history.append(fabric.active.offsets)
    check_block(history, "block 4")

    # Drop a pending COMMIT by a cfg reset
    report("a cfg reset keeps the phase bits and the active set")
    active = fabric.active
    fabric.staging = random_set()
    fabric.commit()
    fabric.cfg_reset()
    assert fabric.phase == offset_parity(history) and fabric.active is active
    assert fabric.staging.correct == fdc.zero_phase() and not fabric.pending
    history.append(active.offsets)
    check_block(history, "block after the cfg reset")
    assert fabric.active.offsets == active.offsets

    # Carry a pending COMMIT across a core reset
    report("a core reset clears the phase bits and restarts block 0")
    links = random_set()
    fabric.staging = links
    fabric.commit()
    fabric.core_reset()
    assert fabric.phase == fdc.zero_phase() and fabric.active.offsets == fdc.LinkSet().offsets
    assert fabric.block_count == 0 and fabric.pending
    history = [links.offsets]
    check_block(history, "block 0 after the core reset")
    assert fabric.active.offsets == links.offsets
    history.append(links.offsets)
    check_block(history, "block 1 after the core reset")
    assert fabric.phase != fdc.zero_phase()
    assert fdc.LinkSet(correct=[[1] * 8] * 4).register(0, 0) == 1 << 17


def test_negated_full_scale():
    report("full scale with every term negated gives acc.im = -2^26 and -32768 without saturation")
    corner = (fdc.SAMPLE_MIN, fdc.SAMPLE_MIN)
    spectra = [[corner] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
    snapshots = [[[(corner, corner)] * fdc.BINS for _ in range(fdc.TRANSMITTERS)]
                 for _ in range(fdc.RECEIVERS)]
    table = fdc.response_table(snapshots)
    links = fdc.LinkSet(correct=[[1] * fdc.TRANSMITTERS for _ in range(fdc.RECEIVERS)])
    phase = [[1] * fdc.TRANSMITTERS for _ in range(fdc.RECEIVERS)]
    store = fdc.Store()
    store.write_block(fdc.spec_beats(spectra), 0)
    scheduled = fdc.compute_scheduled(store, 0, links, fdc.response_banks(table), phase=phase)
    assert scheduled == fdc.compute_direct(spectra, links, table, phase)
    assert all(value == (0, -32768) for row in scheduled for value in row)
    assert fdc.round_saturate(-(1 << 26)) == -32768

    report("half the terms negated at full scale cancel")
    links.correct = [[transmitter % 2 for transmitter in range(fdc.TRANSMITTERS)] for _ in range(fdc.RECEIVERS)]
    scheduled = fdc.compute_scheduled(store, 0, links, fdc.response_banks(table), phase=phase)
    assert all(value == (0, 0) for row in scheduled for value in row)


def test_schedule_matches_formula_with_correction():
    generator = fdc.make_generator(9)
    for trial in range(2):
        report("schedule against formula, random correction and phase bits, set %d" % trial)
        spectra = fdc.random_spectra(generator)
        table = fdc.response_table(fdc.random_snapshots(generator))
        links = fdc.random_links(generator)
        links.correct = [[generator.randrange(2) for _ in range(fdc.TRANSMITTERS)] for _ in range(fdc.RECEIVERS)]
        phase = [[generator.randrange(2) for _ in range(fdc.TRANSMITTERS)] for _ in range(fdc.RECEIVERS)]
        store = fdc.Store()
        store.write_block(fdc.spec_beats(spectra), 0)
        scheduled = fdc.compute_scheduled(store, 0, links, fdc.response_banks(table), phase=phase)
        assert scheduled == fdc.compute_direct(spectra, links, table, phase)
        assert scheduled != fdc.compute_direct(spectra, links, table)

if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            report("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
