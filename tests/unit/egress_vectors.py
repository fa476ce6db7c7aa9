#!/usr/bin/env python3
"""Input blocks for the egress unit testbench, and the check of its output against the reference model."""

import argparse
import bisect
import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
import marlin_model as model  # noqa: E402

CASE_NAMES = ("ptp_layer2", "ptp_vlan", "ptp_udp", "r5_udp_sync_90", "r5_l2_delay_req_slot3", "r8_short",
              "bad_fcs", "non_ptp")

# nominal Ethernet unit interval in ns, ten of them from a block's first bit to payload bit 0
UNIT_INTERVAL_NS = 1.0 / 25.78125
DEPARTURE_LIMIT_NS = 0.3

# cycles from the correction report to the port cycle of the block that holds the first written byte
REPORT_TO_PORT = 4

# a lane at or below this fill asks for a fill block
LOW_MARK = 4
# write slots of the long pauses in the underflow test
PAUSE_SLOTS = 40
# leading OTN blocks without frame flag, sent as zero blocks after reset
OTN_LEADING = 5
OTN_BLOCKS = 320
OTN_FRAME_BLOCKS = 40

TESTS = {
    "ptp": {"tod": 123_456_789, "marker_spacing": 6, "residence_ns": 3000},
    "second": {"tod": 1_000_000_000 - 400, "marker_spacing": 6, "ingress_ns": 999_999_800},
    "zero": {"tod": 555_000_000, "marker_spacing": 6, "residence_ns": 2000},
    "sparse": {"tod": 77_000_000, "marker_spacing": 4, "residence_ns": 1500, "sparse": True},
    "underflow": {"tod": 31_000_000, "marker_spacing": 6, "residence_ns": 2500, "pauses": True},
    "startup": {"tod": 44_000_000, "marker_spacing": 6, "residence_ns": 2500, "write_start": 56},
    "txreset": {"tod": 66_000_000, "marker_spacing": 6, "residence_ns": 2500, "reset": (0, 520, 160)},
    "otn": {"otn": True},
    "enable_change": {"tod": 88_000_000, "marker_spacing": 6, "residence_ns": 2500, "flips": True},
    "lost_end": {"tod": 99_000_000, "marker_spacing": 6, "residence_ns": 2500, "lost_end": True},
}

# what a frame entry may ask of the stream around it
FLIP_INSIDE = "flip"
DROP_END = "drop_end"


def read_case(name):
    frames = []
    with open(os.path.join(ROOT, "tests", "cases", name + ".frames")) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            client, gap, data = line.split()
            frames.append((client, int(gap), bytes.fromhex(data)))
    return frames


def extra_messages(generator, count=48):
    """Event messages at every alignment to the 257-bit blocks, with random fields."""
    frames = []
    for number in range(count):
        for client in "ab":
            builder = make_cases.sync if number % 2 else make_cases.delay_req
            fields = {"correction": generator.randrange(-(1 << 40), 1 << 40)}
            if generator.random() < 0.5:
                fields["reserved"] = generator.randrange(1 << 32)
            message = builder(1000 + number, **fields)
            vlan = generator.choice((None, 0x0123))
            if number % 3 == 0:
                frame = make_cases.layer2(message, vlan=vlan)
            else:
                frame = make_cases.udp(message, vlan=vlan, checksum=(number % 5 != 0))
            frames.append((client, 1 + generator.randrange(6), frame))
    # a small negative correctionField that the residence carries through zero, out of bit 63
    for number, correction in enumerate((-1, -(1 << 16), -(100 << 16), -(1 << 30))):
        for client in "ab":
            message = make_cases.sync(2000 + number, correction=correction, reserved=0x55AA55AA)
            frame = make_cases.udp(message, vlan=(0x0042 if number % 2 else None))
            frames.append((client, 2 + number, frame))
    return frames


def short_message(generator, number, client):
    builder = make_cases.sync if number % 2 else make_cases.delay_req
    message = builder(number, correction=generator.randrange(-(1 << 40), 1 << 40),
                      reserved=generator.randrange(1 << 32))
    vlan = generator.choice((None, 0x0123))
    if number % 3 == 0:
        return client, 1 + generator.randrange(6), make_cases.layer2(message, vlan=vlan)
    return client, 1 + generator.randrange(6), make_cases.udp(message, vlan=vlan)


def long_message(generator, number, length, udp, vlan=None):
    """An event message padded with a suffix to a frame of exactly length bytes."""
    builder = make_cases.sync if number % 2 else make_cases.delay_req
    headers = 14 + (4 if vlan is not None else 0) + (28 if udp else 0) + 4
    size = length - headers
    message = builder(number, correction=generator.randrange(1 << 40), reserved=generator.randrange(1 << 32),
                      length=size)
    message = message[:44] + bytes(generator.randrange(256) for _ in range(size - 44))
    frame = make_cases.udp(message, vlan=vlan) if udp else make_cases.layer2(message, vlan=vlan)
    assert len(frame) == length
    return frame


def enable_change_frames(generator):
    """Long messages during which the client's PTP enable flips, with short ones between them."""
    frames = []
    number = 3000
    plan = {"a": [(3400, True, None), (1421, True, None), (3000, False, 0x0123), (3800, False, None)],
            "b": [(4000, True, 0x0042), (2000, True, None)]}
    for client in "ab":
        # Idles come first because some lanes miss a gearbox slot in the first 140 cycles, which
        # would put a departure check off by one block time.
        frames.append((client, 120, make_cases.layer2(bytes(46), destination=make_cases.STATION_B)))
        for length, udp, vlan in plan[client]:
            for _ in range(4):
                frames.append(short_message(generator, number, client))
                number += 1
            frames.append((client, 3, long_message(generator, number, length, udp, vlan), FLIP_INSIDE))
            number += 1
        for _ in range(4):
            frames.append(short_message(generator, number, client))
            number += 1
    return frames


def lost_end_frames(generator, pairs=32):
    """Back-to-back short messages P and Q where the block with P's terminate will be dropped, and Q starts
    at the first 66-bit position of the block after it."""
    frames = []
    position = {"a": 0, "b": 0}

    def add(client, gap, frame, mark=None):
        frames.append((client, gap, frame, mark))
        position[client] += gap + model.frame_block_count(len(frame))

    number = 4000
    for _ in range(pairs):
        for client in "ab":
            for _ in range(generator.randrange(3)):
                entry = short_message(generator, number, client)
                add(*entry)
                number += 1
            kind = generator.choice(("udp90", "udp94", "udp98", "l2"))
            if kind == "l2":
                first = long_message(generator, number, 64, False)
            else:
                first = long_message(generator, number, int(kind[3:]), True, 0x0123 if kind == "udp94" else None)
            add(client, 1 + generator.randrange(4), first, DROP_END)
            number += 1
            kind = generator.choice(("l2", "l2", "l2", "l2_vlan", "udp", "udp_vlan"))
            vlan = 0x0123 if kind.endswith("vlan") else None
            builder = make_cases.sync if number % 2 else make_cases.delay_req
            message = builder(number, correction=generator.randrange(-(1 << 40), 1 << 40),
                              reserved=generator.randrange(1 << 32))
            second = make_cases.udp(message, vlan=vlan) if kind.startswith("udp") else \
                make_cases.layer2(message, vlan=vlan)
            add(client, (-position[client]) % 4, second)
            number += 1
    return frames


def udp_checksum_of(frame):
    offsets = model.classify(frame)
    udp = offsets["udp"]
    ip = frame[udp - 20:udp]
    length = int.from_bytes(frame[udp + 4:udp + 6], "big")
    return model.udp_checksum(ip[12:16], ip[16:20], frame[udp:udp + length])


def build(test, out, egress_times=None):
    settings = TESTS[test]
    if settings.get("otn"):
        build_otn(test, out)
        return
    generator = random.Random(test)
    if settings.get("flips"):
        frames = enable_change_frames(generator)
    elif settings.get("lost_end"):
        frames = lost_end_frames(generator)
    else:
        frames = []
        for name in CASE_NAMES:
            frames += read_case(name)
        frames += extra_messages(generator)
    streams = {"a": [], "b": []}
    records = {"a": [], "b": []}
    marks = {"a": [], "b": []}
    for entry in frames:
        client, gap, original = entry[:3]
        marks[client].append(entry[3] if len(entry) > 3 else None)
        offsets = model.classify(original)
        ingress = None
        frame = original
        if offsets is not None:
            if "ingress_ns" in settings:
                ingress = 4 * settings["ingress_ns"] + generator.randrange(4)
            else:
                ingress = (4 * (settings["tod"] - settings["residence_ns"]) - generator.randrange(4000)) \
                          % model.QUARTERS_PER_SECOND
            frame = model.ingress_stamp(original, ingress)
        records[client].append({"original": original.hex(), "frame": frame.hex(), "ingress": ingress})
        streams[client].append((gap, frame))
    if test == "zero":
        # the message whose checksum must come out as 0xFFFF after the egress update
        for client in "ab":
            for index, record in enumerate(records[client]):
                frame = bytes.fromhex(record["frame"])
                offsets = model.classify(frame)
                if offsets is None or offsets["checksum"] is None:
                    continue
                number = sum(1 for r in records[client][:index] if r["ingress"] is not None)
                if egress_times is None or number >= len(egress_times[client]):
                    continue
                egress = egress_times[client][number]
                ingress = record["ingress"]
                original = bytes.fromhex(record["original"])
                # make the final frame's true checksum zero by changing a word of the message body
                fixed = fix_for_final_zero(original, ingress, egress)
                record["original"] = fixed.hex()
                record["frame"] = model.ingress_stamp(fixed, ingress).hex()
                record["zero"] = True
                streams[client][index] = (streams[client][index][0], bytes.fromhex(record["frame"]))
                break
    pauses = {"a": {}, "b": {}}
    settings = dict(settings, flip_blocks={"a": [], "b": []}, dropped_blocks={"a": [], "b": []})
    with open(os.path.join(out, test + ".blocks"), "w") as blocks_file:
        for client in "ab":
            blocks = model.encode_stream(streams[client])
            blocks += [model.idle_block()] * 16
            blocks += [model.idle_block()] * ((-len(blocks)) % 4)
            values = model.transcode_stream(blocks)
            mark_stream(records[client], streams[client], marks[client], settings, client)
            for number in reversed(settings["dropped_blocks"][client]):
                del values[number]
            gaps = [0] * len(values)
            if settings.get("sparse"):
                gaps = [generator.choice((0, 1, 2, 3)) for _ in values]
            if settings.get("pauses"):
                gaps = [generator.choice((0, 1)) for _ in values]
            if settings.get("pauses"):
                # one long write pause with a frame open at the end of the block before it, and
                # one with no frame open
                open_after = frame_open_after(blocks)
                inside = next(j for j in range(100, len(values)) if open_after[j - 1])
                between = next(j for j in range(200, len(values)) if not open_after[j - 1])
                gaps[inside] = gaps[between] = PAUSE_SLOTS
                pauses[client] = {"inside": inside, "between": between}
            for value, gap in zip(values, gaps):
                blocks_file.write(f"{client} {gap} {value:065x}\n")
    with open(os.path.join(out, test + ".json"), "w") as record_file:
        json.dump({"test": test, "settings": settings, "records": records, "pauses": pauses}, record_file)
    write_arguments(test, out, settings)


def mark_stream(records, stream, marks, settings, client):
    """Flip the PTP enable at a 257-bit block in the middle of a marked frame, and note which enable each
    frame starts with. Drop the 257-bit block that holds the terminate of a marked frame."""
    enabled = True
    start = 0
    for record, (gap, frame), mark in zip(records, stream, marks):
        start += gap
        end = start + model.frame_block_count(len(frame)) - 1
        if settings.get("flips"):
            record["enabled"] = enabled
        if mark == FLIP_INSIDE:
            middle = (start + end) // 2 // 4
            assert start // 4 + 4 < middle < end // 4 - 4
            settings["flip_blocks"][client].append(middle)
            enabled = not enabled
        if mark == DROP_END:
            settings["dropped_blocks"][client].append(end // 4)
        start = end + 1


def write_arguments(test, out, settings):
    words = [f"+blocks={os.path.join(out, test + '.blocks')}", f"+tod={settings.get('tod', 0)}",
             f"+marker_spacing={settings.get('marker_spacing', 64)}", f"+pace_gaps={settings.get('pace_gaps', 15)}"]
    if "write_start" in settings:
        words.append(f"+write_start={settings['write_start']}")
    if settings.get("otn"):
        words.append("+otn=1")
    if "reset" in settings:
        client, start, cycles = settings["reset"]
        words += [f"+reset_client={client}", f"+reset_at={start}", f"+reset_cycles={cycles}"]
    for client, blocks in settings.get("flip_blocks", {}).items():
        words += [f"+ptp_flip_{client}{k}={block}" for k, block in enumerate(blocks)]
    with open(os.path.join(out, test + ".args"), "w") as arguments:
        arguments.write(" ".join(words) + "\n")


def frame_open_after(blocks):
    """For each 257-bit block of a 66-bit stream, whether a frame is open at its end."""
    result = []
    state = False
    for k, block in enumerate(blocks):
        if model.block_sync(block) != model.SYNC_DATA:
            kind = model.payload_bytes(block)[0]
            if kind == model.TYPE_START:
                state = True
            elif kind in model.TERMINATE_TYPES:
                state = False
        if k % 4 == 3:
            result.append(state)
    return result


def build_otn(test, out):
    """OTN blocks with a frame flag and an LLM every few blocks, written with gaps that starve the lanes.
    The first blocks carry no flag and must leave as zero blocks."""
    generator = random.Random(test)
    inputs = {}
    with open(os.path.join(out, test + ".blocks"), "w") as blocks_file:
        for client in "ab":
            values = []
            for number in range(OTN_BLOCKS):
                data = generator.getrandbits(256)
                flag = 0
                if number >= OTN_LEADING and (number - OTN_LEADING) % OTN_FRAME_BLOCKS == 0:
                    flag = 1
                    llm = generator.randrange(256)
                    for j in range(8):
                        bit = 47 - j
                        data = (data & ~(1 << bit)) | (((llm >> j) & 1) << bit)
                value = (data << 1) | flag
                values.append(value)
                gap = generator.choice((0, 1, 2, 3)) if number > 60 else 0
                blocks_file.write(f"{client} {gap} {value:065x}\n")
            inputs[client] = values
    with open(os.path.join(out, test + ".json"), "w") as record_file:
        json.dump({"test": test, "settings": TESTS[test], "records": {"a": [], "b": []}}, record_file)
    write_arguments(test, out, TESTS[test])


def fix_for_final_zero(original, ingress, egress):
    """Change the last UDP word so that the checksum of the frame after both patches computes to zero."""
    offsets = model.classify(original)
    udp = offsets["udp"]
    length = int.from_bytes(original[udp + 4:udp + 6], "big")
    end = udp + length
    # patch an all-zero word first, then choose it so that the final frame sums to 0xFFFF
    body = bytearray(original[:-4])
    body[end - 2:end] = b"\x00\x00"
    start = model.append_fcs(bytes(body))
    final = model.egress_correct(model.ingress_stamp(refresh_checksum(start), ingress), egress)
    ip = final[udp - 20:udp]
    pseudo = bytes(ip[12:16]) + bytes(ip[16:20]) + bytes([0, 17]) + length.to_bytes(2, "big")
    zeroed = final[udp:udp + 6] + b"\x00\x00" + final[udp + 8:end]
    total = model.ones_add(model.ones_sum(pseudo), model.ones_sum(zeroed))
    body[end - 2:end] = (~total & 0xFFFF).to_bytes(2, "big")
    return refresh_checksum(model.append_fcs(bytes(body)))


def refresh_checksum(frame):
    offsets = model.classify(frame)
    udp = offsets["udp"]
    length = int.from_bytes(frame[udp + 4:udp + 6], "big")
    body = bytearray(frame[:-4])
    body[udp + 6:udp + 8] = b"\x00\x00"
    ip = body[udp - 20:udp]
    value = model.udp_checksum(bytes(ip[12:16]), bytes(ip[16:20]), bytes(body[udp:udp + length]))
    body[udp + 6:udp + 8] = value.to_bytes(2, "big")
    return model.append_fcs(bytes(body))


def parse_log(path):
    log_data = {"groups": {"a": [], "b": []}, "consumes": {"a": [], "b": []}, "discards": {"a": [], "b": []},
                "egress": {"a": {}, "b": {}}, "departures": {}, "pairs": {}, "last": {},
                "levels": {"a": [], "b": []}, "lows": {"a": [], "b": []}, "underflows": {"a": [], "b": []},
                "ready": [], "words": {"a": [], "b": []}, "flips": {"a": [], "b": []}}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "GROUP":
                client, cycle, group, marker = fields[1], int(fields[2]), int(fields[3]), int(fields[4])
                blocks = [(int(fields[5 + 2 * i]), int(fields[6 + 2 * i], 16)) for i in range(4)]
                log_data["groups"][client].append({"cycle": cycle, "group": group, "marker": marker,
                                                   "blocks": blocks})
            elif key in ("CONSUME", "DISCARD"):
                log_data["consumes" if key == "CONSUME" else "discards"][fields[1]].append(
                    (int(fields[2]), int(fields[3])))
            elif key == "EGRESS":
                log_data["egress"][fields[1]][int(fields[2])] = int(fields[3])
            elif key == "DEPART":
                log_data["departures"].setdefault((int(fields[1]), int(fields[2])), []).append(int(fields[3]))
            elif key == "PAIR":
                log_data["pairs"].setdefault(int(fields[1]), []).append(
                    (int(fields[4]), int(fields[2]), int(fields[3])))
            elif key == "LAST":
                log_data["last"][fields[1]] = int(fields[2])
            elif key == "LEVEL":
                log_data["levels"][fields[1]].append((int(fields[2]), int(fields[3])))
            elif key == "LOW":
                log_data["lows"][fields[1]].append((int(fields[2]), int(fields[3])))
            elif key == "UNDERFLOW":
                log_data["underflows"][fields[1]].append(int(fields[2]))
            elif key == "READY":
                log_data["ready"].append((int(fields[1]), int(fields[2], 16)))
            elif key == "PTP":
                log_data["flips"][fields[1]].append((int(fields[2]), int(fields[3])))
            elif key == "WORD":
                log_data["words"][fields[1]].append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
    return log_data


def value_at(changes, cycle, initial=0):
    """Value of a logged signal in a cycle, from its (cycle, value) changes."""
    index = bisect.bisect_right(changes, (cycle, float("inf")))
    return changes[index - 1][1] if index else initial


def find_latency(consumes, port_values, written):
    """Cycles from the consuming read to the port, found by matching each read block with what the port sent."""
    hits = {}
    for delay in range(1, 17):
        hits[delay] = sum(1 for cycle, number in consumes if port_values.get(cycle + delay) == written[number])
    ranked = sorted(hits, key=hits.get, reverse=True)
    return ranked[0], hits


def parse_frames(plain):
    """Frames in a descrambled 66-bit stream. A frame cut by a control block is kept as cut."""
    frames = []
    current = None
    for position, block in enumerate(plain):
        data_bytes = model.payload_bytes(block)
        if model.block_sync(block) == model.SYNC_DATA:
            if current is not None:
                current["bytes"].extend(data_bytes)
                current["blocks"].append(position)
            continue
        kind = data_bytes[0]
        if kind == model.TYPE_START:
            if current is not None:
                current["cut"] = True
                frames.append(current)
            current = {"bytes": bytearray(), "blocks": [], "start": position, "cut": False}
        elif kind in model.TERMINATE_TYPES and current is not None:
            count = model.TERMINATE_TYPES.index(kind)
            current["bytes"].extend(data_bytes[1:1 + count])
            current["blocks"].append(position)
            frames.append(current)
            current = None
        elif current is not None:
            current["cut"] = True
            frames.append(current)
            current = None
    return frames


def frame_key(data):
    """What identifies a frame whatever the egress changed in it: its length and sequenceId or bytes."""
    offsets = model.classify(data)
    if offsets is None or offsets["sequence"] is None:
        return len(data), data[:-4]
    return len(data), data[offsets["sequence"]:offsets["sequence"] + 2]


def check(test, out, log, wrong=False):
    with open(os.path.join(out, test + ".json")) as record_file:
        data = json.load(record_file)
    settings = data["settings"]
    log_data = parse_log(log)
    inputs = read_inputs(os.path.join(out, test + ".blocks"))
    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("MISS", text)

    if settings.get("otn"):
        check_otn(log_data, inputs, verdict, wrong)
        print(f"egress {test}: {passed} passed, {failed} failed")
        return failed == 0

    tod = settings["tod"]
    groups = log_data["groups"]
    egress = log_data["egress"]
    departures = log_data["departures"]
    pairs = log_data["pairs"]
    last = log_data["last"]
    coverage = {"empty_slot": 0, "marker_slot": 0, "crossing": 0, "zero_to_ffff": 0, "reserved_nonzero": 0,
                "carry_out": 0, "fill_counted": 0, "fill_not_counted": 0, "fill_held_frame": 0,
                "fill_after_drain": 0, "drained": 0, "fill_counted_early": 0}
    resets = {}
    if "reset" in settings:
        client_number, _, _ = settings["reset"]
        mask = 0xF << (4 * client_number)
        low = [cycle for cycle, value in log_data["ready"] if value & mask != mask]
        high = [cycle for cycle, value in log_data["ready"] if value & mask == mask and low and cycle > low[0]]
        verdict(bool(low) and bool(high), "transmit reset not seen in the log")
        if low and high:
            resets["ab"[client_number]] = (low[0], high[0])

    for client in "ab":
        lane_base = 0 if client == "a" else 20
        records = data["records"][client]
        consumes = log_data["consumes"][client]
        written = inputs[client]
        window = resets.get(client)

        # the port stream in pieces that the lanes saw without a break, each descrambled alone
        pieces = [[g for g in groups[client] if window is None or g["cycle"] < window[0]]]
        if window is not None:
            pieces.append([g for g in groups[client] if g["cycle"] >= window[1]])
        port_values = {}
        for piece in pieces:
            port_values.update(dict(zip([g["cycle"] for g in piece if not g["marker"]], group_values(piece))))

        # fixed latency from the consuming read to the partition port
        latency, hits = find_latency(consumes, port_values, written)
        ranked = sorted(hits.values(), reverse=True)
        by_cycle = {g["cycle"]: g for g in groups[client] if not g["marker"]}
        missing = [cycle for cycle, _ in consumes if cycle + latency not in by_cycle
                   and (window is None or not window[0] <= cycle + latency < window[1])]
        verdict(not missing and ranked[0] > 2 * ranked[1],
                f"{client}: read to port latency not constant ({ranked[0]} of {len(consumes)} "
                f"blocks after {latency} cycles, {len(missing)} missing)")
        verdict(latency <= 12, f"{client}: read to port latency {latency} cycles")
        print(f"NOTE {client}: port register {latency} cycles after the read cycle, "
              f"{len(consumes)} blocks read, {ranked[0]} unchanged")

        # every block written is read once, in order, or dropped during a transmit reset
        numbers = [number for _, number in consumes]
        dropped = log_data["discards"][client]
        verdict(numbers == sorted(numbers), f"{client}: blocks read out of order")
        verdict(sorted(numbers + [number for _, number in dropped]) == list(range(len(written))),
                f"{client}: {len(numbers)} blocks read and {len(dropped)} dropped of {len(written)} written")
        for cycle, number in dropped:
            verdict(window is not None and window[0] <= cycle <= window[1] + 3,
                    f"{client}: block {number} dropped at cycle {cycle} outside a transmit reset")

        # fill blocks: sent only for a lane at or below the low mark, counted when fewer than three
        # blocks were written, and otherwise only while the departure pairs are awaited
        consumed_cycles = set(cycle + latency for cycle, _ in consumes)
        first_data = min(consumed_cycles, default=0)
        expected_underflows = set()
        levels = log_data["levels"][client]
        lows = log_data["lows"][client]
        for g in groups[client]:
            if g["marker"] or g["cycle"] in consumed_cycles:
                continue
            decision = g["cycle"] - latency - 1
            verdict(value_at(lows, decision - 1) == 1,
                    f"{client}: fill group at {g['cycle']} sent with every lane above {LOW_MARK} blocks")
            level = value_at(levels, decision)
            after_reset = window is not None and g["cycle"] >= window[1]
            if level < 3:
                expected_underflows.add(g["cycle"] - latency)
                coverage["fill_counted"] += 1
                if g["cycle"] < first_data:
                    coverage["fill_counted_early"] += 1
                if 0 < level and g["cycle"] > first_data:
                    coverage["fill_held_frame"] += 1
                if level == 0 and g["cycle"] > first_data:
                    coverage["fill_after_drain"] += 1
            else:
                coverage["fill_not_counted"] += 1
                verdict(g["cycle"] < first_data or after_reset,
                        f"{client}: fill group at {g['cycle']} with {level} blocks written")
            verdict(all((b & 3) == model.SYNC_CONTROL for _, b in g["blocks"]),
                    f"{client}: group at {g['cycle']} is neither a read block nor an inserted control block")
        for cycle, _ in consumes:
            if value_at(levels, cycle - 1) < 3:
                coverage["drained"] += 1
        # fill decided in the last cycles of the run does not reach the port before it ends
        end = max((g["cycle"] for g in groups[client]), default=0) - latency
        underflows = set(cycle for cycle in log_data["underflows"][client] if cycle <= end)
        verdict(underflows == expected_underflows,
                f"{client}: underflow counted at {sorted(underflows - expected_underflows)[:5]}, "
                f"missed at {sorted(expected_underflows - underflows)[:5]}")

        # frames as sent, piece by piece, with the lane, index and port cycle of every block
        stream = []
        frames = []
        for number, piece in enumerate(pieces):
            base = len(stream)
            for g in piece:
                if g["marker"]:
                    continue
                for i, (index, block) in enumerate(g["blocks"]):
                    stream.append((block, 4 * g["group"] + i, index, g["cycle"]))
            plain = model.descramble_blocks([block for block, _, _, _ in stream[base:]])
            found = parse_frames(plain)
            for frame in found:
                frame["start"] += base
                frame["blocks"] = [base + position for position in frame["blocks"]]
            if number == 1:
                # after the transmit reset: a marker row first, then idles up to the first start. The
                # first block descrambles with the history of blocks that the lanes never took.
                verdict(bool(piece) and piece[0]["marker"] == 1, f"{client}: first slot after the reset is no marker")
                first_start = found[0]["start"] - base if found else len(plain)
                idle = [b for b in plain[1:first_start]
                        if model.block_sync(b) == model.SYNC_CONTROL and model.payload_bytes(b)[0] == 0x1E]
                verdict(len(idle) == first_start - 1 and first_start > 4,
                        f"{client}: {first_start - 1 - len(idle)} of the {first_start - 1} blocks before the first "
                        f"start after the reset are not idle")
                print(f"NOTE {client}: {first_start} idle blocks after the transmit reset")
                frames.append(None)
            frames += found

        # pair frames with the records, skipping those whose blocks the reset dropped
        paired = []
        position = 0
        for index, frame in enumerate(frames):
            if frame is None:
                if index + 1 < len(frames):
                    key = frame_key(bytes(frames[index + 1]["bytes"]))
                    skip = position
                    while skip < len(records) and frame_key(bytes.fromhex(records[skip]["frame"])) != key:
                        skip += 1
                    print(f"NOTE {client}: {skip - position} frames lost to the transmit reset")
                    verdict(skip < len(records), f"{client}: first frame after the reset not among the records")
                    position = skip
                continue
            if position < len(records):
                paired.append((frame, records[position], position))
            position += 1
        sent_count = sum(1 for frame in frames if frame is not None)
        verdict(len(paired) == sent_count and position == len(records),
                f"{client}: {sent_count} frames sent, {len(records)} expected")
        cut = sum(1 for frame, _, _ in paired if frame["cut"])
        if cut:
            print(f"NOTE {client}: {cut} frames cut by inserted error blocks")

        corrected = 0
        flips = settings.get("flip_blocks", {}).get(client, [])
        verdict(len(log_data["flips"][client]) == len(flips),
                f"{client}: {len(log_data['flips'][client])} enable changes seen, {len(flips)} planned")
        for frame, record, number in paired:
            if frame["cut"]:
                continue
            sent = bytes(frame["bytes"])
            given = bytes.fromhex(record["frame"])
            offsets = model.classify(given)
            if offsets is None:
                verdict(sent == given, f"{client} frame {number}: changed although it is not an event message")
                continue
            if record.get("enabled") is False:
                verdict(sent == given, f"{client} frame {number}: changed although PTP was off at its start"
                                       f"\n  sent     {sent.hex()}\n  expected {given.hex()}")
                continue
            # the correction is reported as the first written block passes the value stage
            first_word = 5 if offsets["udp"] is not None else offsets["correction"] // 8
            report = stream[frame["blocks"][first_word]][3] - REPORT_TO_PORT
            if report not in egress[client]:
                verdict(False, f"{client} frame {number}: no egress time reported at cycle {report}")
                continue
            egress_time = egress[client][report]
            corrected += 1
            expected = model.egress_correct(given, egress_time)
            if wrong and corrected == 1:
                expected = expected[:offsets["correction"] + 7] + bytes([expected[offsets["correction"] + 7] ^ 1]) \
                    + expected[offsets["correction"] + 8:]
            verdict(sent == expected, f"{client} frame {number}: differs from the model"
                                      f"\n  sent     {sent.hex()}\n  expected {expected.hex()}")

            # the egress time against the prediction from the lane's latest pair at the read; a pair
            # presented in cycle c is registered once in the band, so the read in cycle n takes the
            # pairs presented up to cycle n - 2
            point = stream[frame["start"] + 1]
            lane, index = lane_base + point[1], point[2]
            read_cycle = point[3] - latency
            seen = [pair for pair in pairs.get(lane, []) if pair[0] <= read_cycle - 2]
            if not seen:
                verdict(False, f"{client} frame {number}: no departure pair before the read")
            else:
                _, pair_index, pair_time = seen[-1]
                predicted = model.egress_reserved(pair_time, (index - pair_index) % 64, read_cycle % (1 << 16),
                                                  (tod + read_cycle) % model.NS_PER_SECOND, 0)
                verdict(egress_time == predicted, f"{client} frame {number}: egress time {egress_time}, "
                                                  f"predicted {predicted} from pair {pair_index} at {pair_time}")

            # and against the emulated departure of the timestamp point's block, the first departure of
            # that index after the block reached the port
            ticks = [tick for tick in departures.get((lane, index), []) if tick >= 20 * point[3]]
            if window is not None and point[3] < window[0]:
                ticks = [tick for tick in ticks if tick < 20 * window[0]]
                if not ticks:
                    print(f"NOTE {client} frame {number}: emptied from the transmit FIFO by the reset")
                    continue
            if not ticks:
                verdict(False, f"{client} frame {number}: no departure of lane {lane} block {index}")
            else:
                true_ns = (tod + min(ticks) / 20.0 + 10 * UNIT_INTERVAL_NS) % model.NS_PER_SECOND
                error = (egress_time / 4.0 - true_ns + 5e8) % 1e9 - 5e8
                verdict(abs(error) <= DEPARTURE_LIMIT_NS,
                        f"{client} frame {number}: egress time off by {error:.3f} ns")

            # the UDP checksum end to end, and its special values
            if offsets["checksum"] is not None:
                field = int.from_bytes(sent[offsets["checksum"]:offsets["checksum"] + 2], "big")
                if model.fcs_good(sent):
                    verdict(field == udp_checksum_of(sent), f"{client} frame {number}: UDP checksum wrong end to end")
                if record.get("zero"):
                    coverage["zero_to_ffff"] += 1
                    verdict(field == 0xFFFF, f"{client} frame {number}: checksum {field:04x}, not ffff")
                original = bytes.fromhex(record["original"])
                if int.from_bytes(original[offsets["reserved"]:offsets["reserved"] + 4], "big"):
                    coverage["reserved_nonzero"] += 1
            elif offsets["udp"] is not None:
                verdict(sent[offsets["udp"] + 6:offsets["udp"] + 8] == b"\x00\x00",
                        f"{client} frame {number}: zero checksum changed")
            if egress_time < record["ingress"]:
                coverage["crossing"] += 1
            old = int.from_bytes(given[offsets["correction"]:offsets["correction"] + 8], "big", signed=True)
            new = int.from_bytes(sent[offsets["correction"]:offsets["correction"] + 8], "big", signed=True)
            if old < 0 <= new and offsets["checksum"] is not None:
                coverage["carry_out"] += 1

            # what lay in the client's slots between the blocks of the patched fields
            first = frame["blocks"][offsets["correction"] // 8 if offsets["checksum"] is None
                                    else offsets["checksum"] // 8]
            final = frame["blocks"][(offsets["reserved"] + 3) // 8]
            first_cycle = stream[first][3]
            final_cycle = stream[final][3]
            if final_cycle > first_cycle and offsets["checksum"] is not None:
                between = [g for g in groups[client] if first_cycle < g["cycle"] < final_cycle]
                if any(g["marker"] for g in between):
                    coverage["marker_slot"] += 1
                elif final_cycle - first_cycle > 2:
                    coverage["empty_slot"] += 1
        cut_reports = len(egress[client]) - corrected
        verdict(cut_reports == 0 or cut or window is not None,
                f"{client}: {len(egress[client])} corrections reported, {corrected} expected")
        # the last sequence may also come from a later message that was cut after its sequenceId
        allowed = set()
        for frame, record, _ in paired:
            offsets = model.classify(bytes.fromhex(record["frame"]))
            if offsets is None or offsets["sequence"] is None or record.get("enabled") is False:
                continue
            value = int.from_bytes(bytes.fromhex(record["frame"])[offsets["sequence"]:offsets["sequence"] + 2], "big")
            if not frame["cut"]:
                allowed = {value}
            else:
                allowed.add(value)
        if allowed:
            verdict(last.get(client) in allowed, f"{client}: last sequence {last.get(client)}, expected {allowed}")

        # while the transmit side is in reset the buffer stays empty and nothing reaches the lanes
        if window is not None:
            inside = [value for cycle, value in levels if window[0] + 3 <= cycle < window[1]]
            verdict(bool(dropped) and max(inside, default=0) <= 1,
                    f"{client}: buffer held {max(inside, default=0)} blocks during the transmit reset, "
                    f"{len(dropped)} dropped")

    print("NOTE coverage " + " ".join(f"{key}={value}" for key, value in coverage.items()))
    if test in ("ptp", "sparse"):
        verdict(coverage["carry_out"] > 0, "no checksummed correctionField carried out of bit 63")
        verdict(coverage["empty_slot"] > 0, "no UDP message had an empty slot between its checksum and the end "
                                            "of its reserved field")
        verdict(coverage["marker_slot"] > 0, "no UDP message had a marker slot between its checksum and the end "
                                             "of its reserved field")
        verdict(coverage["reserved_nonzero"] > 0, "no UDP message had a non-zero original reserved field")
    if test == "second":
        verdict(coverage["crossing"] > 0, "no message crossed a second boundary")
    if test == "zero":
        verdict(coverage["zero_to_ffff"] > 0, "no checksum was updated to zero")
    if test == "underflow":
        verdict(coverage["fill_held_frame"] > 0, "no fill while blocks were held for an open frame")
        verdict(coverage["fill_after_drain"] > 0, "no fill after the buffer drained to empty")
        verdict(coverage["drained"] > 0, "no block left with fewer than two written after it")
    if test == "startup":
        verdict(coverage["fill_counted_early"] > 0 and coverage["fill_not_counted"] > 0,
                "startup fill not seen both at an empty buffer and with blocks waiting for departure pairs")
    print(f"egress {test}: {passed} passed, {failed} failed")
    return failed == 0


def check_otn(log_data, inputs, verdict, wrong=False):
    """OTN blocks in order on their lanes, zero blocks for underflow and before the first frame flag."""
    for client in "ab":
        words = sorted(log_data["words"][client])
        blocks = []
        k = 0
        while k < len(words) and words[k][0] < words[-1][0]:
            cycle = words[k][0]
            first = [w for w in words[k:k + 4] if w[0] == cycle]
            second = [w for w in words[k:k + 4] if w[0] == cycle + 1]
            lanes = sorted(w[1] for w in first)
            ok = len(first) == 2 and len(second) == 2 and lanes == sorted(w[1] for w in second) \
                and (lanes[1] - lanes[0]) % 20 in (1, 19)
            verdict(ok, f"{client}: OTN words at cycle {cycle} do not form a block on two adjacent lanes")
            if not ok:
                k += len(first)
                continue
            lane = 19 if lanes == [0, 19] else lanes[0]
            word = {(w[0] - cycle, w[1]): w[2] >> 2 for w in first + second}
            value = word[(0, lane)] | word[(1, lane)] << 64 | word[(0, (lane + 1) % 20)] << 128 \
                | word[(1, (lane + 1) % 20)] << 192
            blocks.append((cycle, lane, value))
            k += 4
        consumes = log_data["consumes"][client]
        port = {cycle: value for cycle, _, value in blocks}
        written = [value >> 1 for value in inputs[client]]
        latency, hits = find_latency(consumes, port, written)
        verdict(hits[latency] == len(consumes) - OTN_LEADING,
                f"{client}: {hits[latency]} of {len(consumes)} OTN blocks {latency} cycles after their read")
        consumed_cycles = set(cycle + latency for cycle, _ in consumes)
        sent = [value for cycle, _, value in blocks if cycle in consumed_cycles]
        expected = [0] * OTN_LEADING + written[OTN_LEADING:]
        if wrong:
            expected[OTN_LEADING] ^= 1
        verdict(sent == expected, f"{client}: OTN blocks read differ from those written")
        zero = [cycle for cycle, _, value in blocks if cycle not in consumed_cycles]
        verdict(all(value == 0 for cycle, _, value in blocks if cycle not in consumed_cycles),
                f"{client}: an inserted OTN block is not all zero")
        end = words[-1][0] - latency - 1 if words else 0
        underflows = [cycle for cycle in log_data["underflows"][client] if cycle <= end]
        verdict(sorted(underflows) == sorted(cycle - latency for cycle in zero),
                f"{client}: {len(underflows)} underflows counted for {len(zero)} zero blocks inserted")
        verdict(len(zero) > 10, f"{client}: only {len(zero)} zero blocks inserted")
        # lane rotation from each frame flag, two lanes per block after it, inserted blocks included
        flagged = {cycle + latency: inputs[client][number] for cycle, number in consumes
                   if inputs[client][number] & 1}
        expected_lane = None
        for cycle, lane, _ in blocks:
            if cycle in flagged:
                marker = sum(((flagged[cycle] >> (48 - j)) & 1) << j for j in range(8))
                expected_lane = marker % 20
            if expected_lane is not None:
                verdict(lane == expected_lane, f"{client}: OTN block at {cycle} on lane {lane}, expected {expected_lane}")
                expected_lane = (expected_lane + 2) % 20
        print(f"NOTE {client}: {len(blocks)} OTN blocks, {len(zero)} inserted, {len(underflows)} counted, "
              f"latency {latency}")


def group_values(groups):
    """Descramble the non-marker groups in order and transcode each back to its 257-bit block."""
    blocks = [block for g in groups if not g["marker"] for _, block in g["blocks"]]
    plain = model.descramble_blocks(blocks)
    values = []
    for k in range(0, len(plain), 4):
        try:
            values.append(model.transcode(plain[k:k + 4]))
        except ValueError:
            values.append(None)
    return values


def read_inputs(path):
    inputs = {"a": [], "b": []}
    with open(path) as lines:
        for line in lines:
            client, _, value = line.split()
            inputs[client].append(int(value, 16))
    return inputs


def egress_times_of(log):
    egress = parse_log(log)["egress"]
    return {client: [egress[client][cycle] for cycle in sorted(egress[client])] for client in egress}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("build", "check"))
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("out")
    parser.add_argument("--log")
    parser.add_argument("--times", help="log of an earlier run whose egress times the zero test uses")
    parser.add_argument("--wrong", action="store_true", help="spoil one expected frame")
    arguments = parser.parse_args()
    if arguments.action == "build":
        times = egress_times_of(arguments.times) if arguments.times else None
        build(arguments.test, arguments.out, times)
        return 0
    return 0 if check(arguments.test, arguments.out, arguments.log, arguments.wrong) else 1


if __name__ == "__main__":
    sys.exit(main())
