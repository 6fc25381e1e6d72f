# ----------------------------------------------------------------------------
# selftest.py
# Round-trip checks of the reference model
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from fractions import Fraction

from .c3 import DS3, E3, Mapper, Demapper, RateJustifier
from .frame import (DropFrameBuilder, DropBusDecoder, build_add_frame, BYTES_PER_FRAME,
                    CHANNELS, C1_COLUMN, j1_column, odd_parity)
from .overhead import VC3_BYTES, B3_INDEX, channel_trace, trace_is_valid, trace_phase, split_vc3
from .pointer import (Tu3Source, VC3Stream, PointerInterpreter, FillJustifier, encode_pointer,
                      decode_pointer, classify, recover_vc3s, NDF_NORMAL, NDF_ENABLED,
                      I_BITS, D_BITS, OFFSETS, NORM, STATE_NAMES)
from .prbs import Prbs15, channel_seed
from .substitute import (FILL, NOMINAL_INCREMENT, OutputSelect, StreamDemapper, LoopFilter,
                         bits_per_frame, carry_cycles, decisions, substitute_vc3, substitute_container)


class Results:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passes += 1
            print("PASS  %s" % name)
        else:
            self.failures += 1
            print("FAIL  %s  %s" % (name, detail))


# ----------------------------------------------------------------------------
# C-3
# ----------------------------------------------------------------------------

def check_layouts(results):
    wanted = {
        "DS3": dict(I=5589, C=45, S=9, O=18, R=387),
        "E3": dict(I=4293, C=30, S=6, O=0, R=1719),
    }
    for layout in (DS3, E3):
        counts = {kind: layout.count(kind) for kind in "ICSOR"}
        results.check("%s layout bit counts" % layout.name, counts == wanted[layout.name],
                      "got %s" % counts)


def check_prbs(results):
    bits = Prbs15(0x7FFF).bits(32767 + 15)
    results.check("PRBS-15 period and balance",
                  bits[:15] == bits[32767:] and sum(bits[:32767]) == 16384)


def corrupt_control(container, layout, opportunity, count):
    """Invert the first count C bits of one opportunity."""
    flipped = 0
    for row in range(len(container)):
        for column, roles in enumerate(layout.roles[row]):
            for position, role in enumerate(roles):
                if role == ("C", opportunity) and flipped < count:
                    container[row][column] ^= 0x80 >> position
                    flipped += 1


def check_mapping(results, inject_fault):
    cases = []
    for layout in (DS3, E3):
        nominal = Fraction(layout.bits_per_frame)
        cases += [
            (layout, "nominal", nominal),
            (layout, "+20 ppm", nominal * Fraction(1000020, 1000000)),
            (layout, "-20 ppm", nominal * Fraction(999980, 1000000)),
            (layout, "highest", Fraction(layout.count("I") + layout.opportunities)),
            (layout, "lowest", Fraction(layout.count("I"))),
        ]

    for layout, label, rate in cases:
        frames = 40
        mapper = Mapper(layout, Prbs15(0x5A5A), RateJustifier(layout, rate))
        demapper = Demapper(layout)
        received = []
        decisions_match = True
        for frame in range(frames):
            container, decisions = mapper.map_frame()
            if inject_fault and layout is DS3 and label == "nominal" and frame == 3:
                # three of five C bits of a data opportunity: the majority turns to stuff
                corrupt_control(container, layout, opportunity=2, count=3)
            bits, decided = demapper.demap_frame(container)
            decisions_match &= decided == decisions
            received.extend(bits)
        sent = Prbs15(0x5A5A).bits(mapper.data_bits)
        first_error = next((index for index, (a, b) in enumerate(zip(sent, received)) if a != b), None)
        detail = "sent %d bits, received %d, first difference at bit %s, decisions match %s" % (
            len(sent), len(received), first_error, decisions_match)
        expected_bits = rate * frames
        results.check("%s mapping round trip %s" % (layout.name, label),
                      received == sent and decisions_match and abs(mapper.data_bits - expected_bits) <= 2,
                      detail)


def check_control_majority(results):
    layout = DS3
    mapper = Mapper(layout, Prbs15(0x1234))
    container, decisions = mapper.map_frame()
    corrupt_control(container, layout, opportunity=2, count=2)
    _, decided = Demapper(layout).demap_frame(container)
    results.check("DS3 majority survives two C bit errors", decided == decisions)


# ----------------------------------------------------------------------------
# Pointer word
# ----------------------------------------------------------------------------

def check_pointer_word(results):
    round_trip = all(decode_pointer(*encode_pointer(value)) == (NDF_NORMAL, 0b10, value)
                     for value in range(OFFSETS))
    results.check("H1/H2 encode and decode", round_trip)

    wrong = []
    for pointer in range(OFFSETS):
        for mask, kind in ((I_BITS, "inc"), (D_BITS, "dec")):
            bits = [bit for bit in range(10) if mask >> bit & 1]
            for count in (3, 4, 5):
                invert = sum(1 << bit for bit in bits[:count])
                got, _ = classify(*encode_pointer(pointer, invert=invert), pointer)
                if got != kind:
                    wrong.append((pointer, kind, count, got))
            invert = sum(1 << bit for bit in bits[:2])
            got, _ = classify(*encode_pointer(pointer, invert=invert), pointer)
            if got in ("inc", "dec"):
                wrong.append((pointer, kind, 2, got))
    results.check("increment and decrement majority", not wrong, str(wrong[:4]))

    ndf_cases = [
        (classify(*encode_pointer(10, ndf=NDF_ENABLED ^ 0b0100), 20), ("ndf", 10)),
        (classify(*encode_pointer(10, ndf=NDF_ENABLED ^ 0b0110), 20)[0], "invalid"),
        (classify(*encode_pointer(10, ndf=NDF_NORMAL ^ 0b0001), 10), ("norm", 10)),
        (classify(*encode_pointer(900), None)[0], "invalid"),
        (classify(0xFF, 0xFF, 10)[0], "ais"),
    ]
    results.check("NDF tolerance, range and AIS", all(got == want for got, want in ndf_cases),
                  str(ndf_cases))


# ----------------------------------------------------------------------------
# Pointer generation and interpretation
# ----------------------------------------------------------------------------

def run_channel(pointer, actions, frames, layout=DS3, errors=None, fill_rate=None, seed=0x2468,
                first_ndf=False):
    mapper = Mapper(layout, Prbs15(seed))
    stream = VC3Stream(lambda: mapper.map_frame()[0], channel_trace(1), errors)
    # a channel that starts with NDF has no earlier frame to prime the stream
    first = 0 if first_ndf else -1
    source = Tu3Source(pointer, stream, first_ndf=first_ndf, first_frame=first)
    interpreter = PointerInterpreter()
    justifier = FillJustifier()
    fill = Fraction(64)
    pointers = []

    for frame in range(first, frames):
        action = actions.get(frame)
        if fill_rate is not None and frame >= 0:
            action = justifier.decide(frame, fill)
        tu3 = source.build_frame(action)
        if fill_rate is not None:
            fill += Fraction(VC3_BYTES) * fill_rate - source.emitted
        if frame < 0:
            continue
        for row in range(9):
            for column in range(86):
                interpreter.take(row, column, tu3[row][column])
        pointers.append(source.pointer)
    return source, interpreter, pointers


def vc3s_match(source, interpreter):
    recovered, _ = recover_vc3s(interpreter.written)
    complete = [vc3 for vc3 in recovered if len(vc3) == VC3_BYTES]
    sent = [vc3 for _, vc3 in source.stream.sent]
    if not complete:
        return False, "no VC-3 recovered"
    start = next((index for index, vc3 in enumerate(sent) if vc3 == complete[0]), None)
    if start is None:
        return False, "first recovered VC-3 was never sent"
    if sent[start:start + len(complete)] != complete:
        return False, "recovered VC-3s differ from the sent ones"
    return True, "%d VC-3s" % len(complete)


def check_scheduled_pointer(results):
    actions = {6: ("inc",), 11: ("dec",), 16: ("dec",), 21: ("dec",), 26: ("inc",), 31: ("inc",)}
    for start in (0, 1, 2, 300, 594, 595, 763, 764):
        source, interpreter, pointers = run_channel(start, actions, 36)
        history = [record["pointer"] for record in interpreter.frames[2:]]
        match, detail = vc3s_match(source, interpreter)
        summary = interpreter.summary()
        results.check("pointer round trip from %d with justifications" % start,
                      history == pointers[2:] and match and summary["b3"] == 0
                      and summary["increments"] == 3 and summary["decrements"] == 3
                      and interpreter.b3_checks >= 30,
                      "%s, b3 %d, inc %d, dec %d" % (detail, summary["b3"], summary["increments"],
                                                     summary["decrements"]))


def check_end_to_end(results):
    for layout in (DS3, E3):
        seed = 0x0F0F
        actions = {6: ("dec",), 12: ("inc",), 18: ("dec",)}
        _, interpreter, _ = run_channel(30, actions, 26, layout=layout, seed=seed)
        recovered, _ = recover_vc3s(interpreter.written)
        demapper = Demapper(layout)
        bits = []
        for vc3 in recovered:
            bits.extend(demapper.demap_frame(split_vc3(vc3)[1])[0])
        reference = Prbs15(seed).bits(40 * layout.bits_per_frame)
        text = "".join(map(str, reference))
        found = text.find("".join(map(str, bits)))
        results.check("%s bits through TU-3 pointer processing" % layout.name,
                      len(recovered) >= 20 and found >= 0,
                      "%d VC-3s, %d bits, found at %d" % (len(recovered), len(bits), found))


def check_first_ndf(results):
    _, interpreter, _ = run_channel(410, {}, 6, first_ndf=True)
    first = interpreter.frames[0]
    captured = [byte for _, byte in interpreter.j1_bytes]
    rotation = trace_phase(captured, channel_trace(1)) is not None
    results.check("first pointer with NDF accepted at once, J1 trace captured",
                  first["state"] == NORM and first["pointer"] == 410 and first["kind"] == "ndf"
                  and interpreter.ndf_events == 1 and len(captured) >= 5 and rotation,
                  "frame 0 %s, captured %s" % (first, captured))


def check_jumps(results):
    source, interpreter, pointers = run_channel(
        100, {6: ("ndf", 700), 12: ("new", 300), 20: ("ndf", 764)}, 30, layout=E3)
    history = [record["pointer"] for record in interpreter.frames]
    summary = interpreter.summary()
    results.check("NDF and new pointer acceptance",
                  history[5] == 100 and history[6] == 700 and history[13] == 700
                  and history[14] == 300 and history[20] == 764 and summary["ndf"] == 3
                  and summary["state"] == NORM, "history %s" % history)
    recovered, _ = recover_vc3s(interpreter.written)
    sent = [vc3 for _, vc3 in source.stream.sent]
    last = recovered[-5:]
    start = next((index for index, vc3 in enumerate(sent) if vc3 == last[0]), None)
    results.check("VC-3s intact after a pointer jump",
                  start is not None and sent[start:start + 5] == last)


def check_fill_justification(results):
    for label, rate in (("+200 ppm", Fraction(1000200, 1000000)), ("-200 ppm", Fraction(999800, 1000000)),
                        ("nominal", Fraction(1))):
        source, interpreter, pointers = run_channel(300, {}, 120, fill_rate=rate)
        history = [record["pointer"] for record in interpreter.frames[2:]]
        kinds = [(record["frame"], record["kind"]) for record in interpreter.frames
                 if record["kind"] in ("inc", "dec")]
        frames = [frame for frame, _ in kinds]
        spaced = all(later - earlier >= 4 for earlier, later in zip(frames, frames[1:]))
        match, detail = vc3s_match(source, interpreter)
        wanted = {"+200 ppm": "dec", "-200 ppm": "inc", "nominal": None}[label]
        right_kind = all(kind == wanted for _, kind in kinds) and (bool(kinds) == (wanted is not None))
        results.check("fill-driven justification %s" % label,
                      history == pointers[2:] and spaced and match and right_kind
                      and interpreter.summary()["b3"] == 0,
                      "%d justifications %s, %s" % (len(kinds), kinds[:3], detail))


def check_b3(results):
    errors = {(5, B3_INDEX): 0x01, (9, 400): 0x30, (13, B3_INDEX): 0xF0}
    _, interpreter, _ = run_channel(200, {}, 20, errors=errors)
    # a flipped B3 bit counts at its own check and again in the next BIP
    results.check("B3 error count", interpreter.b3_errors == 2 * 1 + 2 + 2 * 4,
                  "counted %d" % interpreter.b3_errors)


def check_alarms(results):
    actions = {frame: ("ais",) for frame in range(4, 8)}
    actions[8] = ("ndf", 50)
    actions.update({frame: ("word",) + encode_pointer(800) for frame in range(12, 20)})
    _, interpreter, _ = run_channel(60, actions, 22)
    states = [STATE_NAMES[record["state"]] for record in interpreter.frames]
    results.check("AIS after three, recovery by NDF, LOP after eight invalid",
                  states[5] == "NORM" and states[6] == "AIS" and states[8] == "NORM"
                  and states[18] == "NORM" and states[19] == "LOP", " ".join(states))


def check_new_pointer_runs(results):
    # changing in-range pointers never confirm, so they run into LOP
    values = [value for value in range(100, 765, 37) if classify(*encode_pointer(value), 60)[0] == "new"]
    changing = {frame: ("word",) + encode_pointer(value) for frame, value in zip(range(6, 14), values)}
    _, interpreter, _ = run_channel(60, changing, 16)
    kinds = [record["kind"] for record in interpreter.frames[6:14]]
    states = [STATE_NAMES[record["state"]] for record in interpreter.frames]
    results.check("LOP after eight unconfirmed new pointers",
                  kinds == ["new"] * 8 and states[12] == "NORM" and states[13] == "LOP",
                  "%s, %s" % (kinds, " ".join(states)))

    # five invalid ones, then a new value seen three times
    confirmed = {frame: ("word",) + encode_pointer(60, ndf=0) for frame in range(6, 11)}
    confirmed.update({frame: ("word",) + encode_pointer(values[0]) for frame in range(11, 14)})
    _, interpreter, _ = run_channel(60, confirmed, 16)
    record = interpreter.frames[13]
    results.check("new pointer confirmed at its third sighting after invalid ones",
                  record["state"] == NORM and record["pointer"] == values[0],
                  "frame 13 %s" % record)

    # NDF enabled eight times, whatever the offsets
    enabled = {frame: ("word",) + encode_pointer(900 if frame % 2 else 200, ndf=NDF_ENABLED)
               for frame in range(6, 14)}
    _, interpreter, _ = run_channel(60, enabled, 16)
    states = [STATE_NAMES[record["state"]] for record in interpreter.frames]
    results.check("LOP after eight NDF enabled with mixed offsets",
                  states[12] == "NORM" and states[13] == "LOP", " ".join(states))


# ----------------------------------------------------------------------------
# STM-4 frame
# ----------------------------------------------------------------------------

def is_tu3_byte(index):
    row, column = divmod(index, 1080)
    stm1_column = column // 4
    if stm1_column < 12:
        return False
    tug3_column = (stm1_column - 12) // 3
    return tug3_column > 0 or row < 3


def check_stm4(results):
    generator = random.Random(7)
    starts = [generator.randrange(OFFSETS) for _ in range(CHANNELS)]
    sources = []
    for channel in range(CHANNELS):
        layout = E3 if channel % 2 else DS3
        mapper = Mapper(layout, Prbs15(channel_seed(channel + 1)))
        stream = VC3Stream(lambda mapper=mapper: mapper.map_frame()[0], channel_trace(channel + 1))
        sources.append(Tu3Source(starts[channel], stream, first_frame=-1))
    interpreters = [PointerInterpreter() for _ in range(CHANNELS)]
    decoder = DropBusDecoder(lambda channel, row, column, byte: interpreters[channel].take(row, column, byte))
    builder = DropFrameBuilder()
    add_ok = True
    for frame in range(-1, 6):
        tu3_frames = [source.build_frame() for source in sources]
        if frame < 0:
            continue
        lines = builder.build(tu3_frames)
        for line in lines:
            decoder.take(line)
        add = build_add_frame(tu3_frames)
        marks = [index for index, (mark, _) in enumerate(add) if mark]
        add_ok &= marks == [C1_COLUMN] + [j1_column(vc4) for vc4 in range(4)]
        add_ok &= all(data == 0 for index, (_, data) in enumerate(add) if not is_tu3_byte(index))
    results.check("drop bus length and parity", len(lines) == BYTES_PER_FRAME and decoder.parity_errors == 0
                  and all(line >> 8 & 1 == odd_parity(line & 0xFF) for line in lines))
    pointers = [interpreter.summary()["pointer"] for interpreter in interpreters]
    results.check("twelve TU-3s through the STM-4", pointers == starts,
                  "sent %s, found %s" % (starts, pointers))
    results.check("add frame marks and zero overhead", add_ok)


def check_traces(results):
    traces = [channel_trace(channel) for channel in range(1, CHANNELS + 1)]
    damaged = list(traces[0])
    damaged[5] ^= 0x01
    results.check("J1 trace CRC-7", all(trace_is_valid(trace) for trace in traces)
                  and not trace_is_valid(damaged))


# ----------------------------------------------------------------------------
# All-ones substitute
# ----------------------------------------------------------------------------

# Bytes other than 0xFF, by VC-3 row and column, as the Specification lists them
SUBSTITUTE_BYTES = {
    "DS3": {(row, column): value for row in (2, 5, 8)
            for column, value in ((3, 0xDF), (30, 0x3F), (58, 0x3F))},
    "E3": dict([((row, 39), 0xFE) for row in range(9)]
               + [((row, 81), 0xFE) for row in (0, 1, 3, 4, 6, 7)]),
}


def substitute_under_test(layout, inject_fault):
    vc3 = substitute_vc3(layout)
    if inject_fault and layout is DS3:
        # row 0 made to carry data as well: one bit too many a frame
        for column in (3, 30, 58):
            vc3[column] = 0xDF if column == 3 else 0x3F
    return vc3


def check_substitute_bytes(results, inject_fault):
    for layout in (DS3, E3):
        vc3 = substitute_under_test(layout, inject_fault)
        found = {divmod(index, 85): byte for index, byte in enumerate(vc3) if byte != 0xFF}
        results.check("%s substitute bytes as specified" % layout.name,
                      len(vc3) == VC3_BYTES and found == SUBSTITUTE_BYTES[layout.name],
                      "differs at %s" % sorted(set(found.items()) ^ set(SUBSTITUTE_BYTES[layout.name].items()))[:4])

        bits, decided = Demapper(layout).demap_frame(substitute_container(vc3))
        nominal = Mapper(layout, Prbs15(1), RateJustifier(layout)).map_frame()[1]
        streamed = StreamDemapper(layout)
        streamed_bits = [bit for index, byte in enumerate(vc3) for bit in streamed.take(byte, index == 0)]
        results.check("%s substitute carries %d ones at the nominal pattern" % (layout.name, layout.bits_per_frame),
                      len(bits) == layout.bits_per_frame and all(bits) and decided == nominal == decisions(layout)
                      and streamed_bits == bits,
                      "%d bits, %d ones, decisions %s" % (len(bits), sum(bits), decided))

        stored = stored_stream(layout, 0x0F0F, 0)
        streamed = StreamDemapper(layout)
        received = [bit for _ in range(3 * VC3_BYTES) for bit in streamed.take(*next(stored))]
        results.check("%s byte stream demapper against the PRBS" % layout.name,
                      received == Prbs15(0x0F0F).bits(len(received))
                      and abs(len(received) - 3 * layout.bits_per_frame) <= 3,
                      "%d bits" % len(received))


def check_loop_filter(results):
    for layout in (DS3, E3):
        settled = True
        for offset in range(-1024, 1009, 16):
            loop = LoopFilter(layout, offset)
            increments = [loop.sample(FILL) for _ in range(20)]
            nominal = [value == NOMINAL_INCREMENT[layout.name] for value in increments]
            needed = nominal.index(True) + 1 if offset else 0
            settled &= needed == -(-abs(offset) // 64) and all(nominal[max(needed - 1, 0):])
        rate = bits_per_frame(NOMINAL_INCREMENT[layout.name])
        carries = carry_cycles(NOMINAL_INCREMENT[layout.name], 10 * layout.bits_per_frame + 1)
        in_ten_frames = sum(1 for cycle in carries if cycle <= 10 * 14580)
        spaced = all(later - earlier >= 2 for earlier, later in zip(carries, carries[1:]))
        results.check("%s centred fill settles at the nominal rate" % layout.name,
                      settled and spaced and abs(rate - layout.bits_per_frame) < 0.01
                      and abs(in_ten_frames - 10 * layout.bits_per_frame) <= 1,
                      "%.3f bits a frame, %d carries in ten frames" % (rate, in_ten_frames))


def stored_stream(layout, seed, start):
    """Endless (byte, j1) pairs of mapped VC-3s, from byte start of the first."""
    mapper = Mapper(layout, Prbs15(seed))
    stream = VC3Stream(lambda: mapper.map_frame()[0], channel_trace(1))
    window = 0
    while True:
        stream.start(window)
        for index in range(VC3_BYTES):
            byte = stream.next_byte()
            if window > 0 or index >= start:
                yield byte, index == 0
        window += 1


def run_select(layout, schedule, take_count, seed=0x3C3C, start=0, idle_until=0):
    """schedule(byte number) gives (enabled, alarm); the store has no byte before idle_until."""
    select = OutputSelect(layout, substitute_under_test(layout, False))
    demapper = StreamDemapper(layout)
    stored = stored_stream(layout, seed, start)
    record = []
    for number in range(take_count):
        enabled, alarm = schedule(number)
        offered = next(stored) if number >= idle_until else None
        out = select.take(enabled, alarm, offered, idle=offered is None)
        if out is None:
            record.append(None)
            continue
        byte, j1, fill, source = out
        record.append((source, j1, fill, demapper.take(byte, j1)))
    return record


def check_output_select(results):
    for layout in (DS3, E3):
        # alarm from byte 1000 to byte 4000, the store framed 300 bytes into its VC-3
        record = run_select(layout, lambda number: (True, 1000 <= number < 4000), 6000, start=300)
        sources = [entry[0] for entry in record]
        first = sources.index("ones")
        last = len(sources) - 1 - sources[::-1].index("ones")
        ones_bits = [bit for entry in record[first:last + 1] for bit in entry[3]]
        handed_back = record[last + 1]
        frames = (last + 1 - first) / VC3_BYTES
        results.check("%s substitute from the next VC-3 after the alarm" % layout.name,
                      first == 1000 + (VC3_BYTES - (1000 + 300) % VC3_BYTES) % VC3_BYTES
                      and record[first][1] and record[first][2] == FILL and all(ones_bits)
                      and abs(len(ones_bits) - frames * layout.bits_per_frame) < layout.bits_per_frame,
                      "first %d, %d bits over %.2f VC-3s" % (first, len(ones_bits), frames))
        results.check("%s stored data back from its first J1 after the alarm" % layout.name,
                      last >= 4000 and handed_back[0] == "store" and handed_back[1]
                      and handed_back[2] is None and "ones" not in sources[last + 1:],
                      "last substitute byte %d, next %s" % (last, handed_back[:3]))

        # no drop side from reset, then the bit cleared at byte 2000
        record = run_select(layout, lambda number: (number < 2000, True), 3000, idle_until=10 ** 6)
        sources = [entry and entry[0] for entry in record]
        last = len(sources) - 1 - sources[::-1].index("ones")
        results.check("%s substitute at once without a store, ended by the bit at a VC-3 end" % layout.name,
                      sources[0] == "ones" and record[0][1] and last == 2 * VC3_BYTES + VC3_BYTES - 1
                      and all(entry is None for entry in record[last + 1:]),
                      "last substitute byte %d" % last)

        # never enabled: every byte is the store's own
        record = run_select(layout, lambda number: (False, True), 2000)
        results.check("%s bit off leaves the stored bytes alone" % layout.name,
                      all(entry[0] == "store" for entry in record))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model self-test")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt three C bits of one DS3 opportunity; the test must fail")
    parser.add_argument("--inject-substitute-fault", action="store_true",
                        help="let DS3 row 0 of the all-ones substitute carry data; the test must fail")
    arguments = parser.parse_args(argv)

    results = Results()
    check_layouts(results)
    check_prbs(results)
    check_mapping(results, arguments.inject_fault)
    check_control_majority(results)
    check_pointer_word(results)
    check_scheduled_pointer(results)
    check_jumps(results)
    check_end_to_end(results)
    check_first_ndf(results)
    check_fill_justification(results)
    check_b3(results)
    check_alarms(results)
    check_new_pointer_runs(results)
    check_stm4(results)
    check_traces(results)
    check_substitute_bytes(results, arguments.inject_substitute_fault)
    check_loop_filter(results)
    check_output_select(results)

    if results.failures:
        print("SELFTEST FAILED: %d of %d checks" % (results.failures, results.failures + results.passes))
        return 1
    print("SELFTEST PASSED: %d checks" % results.passes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
