#!/usr/bin/env python3
"""Input blocks for the egress unit testbench, and the check of its output against the reference model."""

import argparse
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

TESTS = {
    "ptp": {"tod": 123_456_789, "marker_spacing": 6, "residence_ns": 3000},
    "second": {"tod": 1_000_000_000 - 400, "marker_spacing": 6, "ingress_ns": 999_999_800},
    "zero": {"tod": 555_000_000, "marker_spacing": 6, "residence_ns": 2000},
    "sparse": {"tod": 77_000_000, "marker_spacing": 4, "residence_ns": 1500, "sparse": True},
}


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


def udp_checksum_of(frame):
    offsets = model.classify(frame)
    udp = offsets["udp"]
    ip = frame[udp - 20:udp]
    length = int.from_bytes(frame[udp + 4:udp + 6], "big")
    return model.udp_checksum(ip[12:16], ip[16:20], frame[udp:udp + length])


def build(test, out, egress_times=None):
    settings = TESTS[test]
    frames = []
    for name in CASE_NAMES:
        frames += read_case(name)
    generator = random.Random(test)
    frames += extra_messages(generator)
    streams = {"a": [], "b": []}
    records = {"a": [], "b": []}
    for client, gap, original in frames:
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
    with open(os.path.join(out, test + ".blocks"), "w") as blocks_file:
        for client in "ab":
            blocks = model.encode_stream(streams[client])
            blocks += [model.idle_block()] * 16
            blocks += [model.idle_block()] * ((-len(blocks)) % 4)
            values = model.transcode_stream(blocks)
            for value in values:
                gap = 0
                if settings.get("sparse"):
                    gap = generator.choice((0, 1, 2, 3))
                blocks_file.write(f"{client} {gap} {value:065x}\n")
    with open(os.path.join(out, test + ".json"), "w") as record_file:
        json.dump({"test": test, "settings": settings, "records": records}, record_file)
    with open(os.path.join(out, test + ".args"), "w") as arguments:
        arguments.write(f"+blocks={os.path.join(out, test + '.blocks')} +tod={settings['tod']} "
                        f"+marker_spacing={settings['marker_spacing']} +pace_gaps={settings.get('pace_gaps', 15)}\n")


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
    groups = {"a": [], "b": []}
    consumes = {"a": [], "b": []}
    egress = {"a": {}, "b": {}}
    departures = {}
    pairs = {}
    last = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GROUP":
                client, cycle, group, marker = fields[1], int(fields[2]), int(fields[3]), int(fields[4])
                blocks = [(int(fields[5 + 2 * i]), int(fields[6 + 2 * i], 16)) for i in range(4)]
                groups[client].append({"cycle": cycle, "group": group, "marker": marker, "blocks": blocks})
            elif fields[0] == "CONSUME":
                consumes[fields[1]].append(int(fields[2]))
            elif fields[0] == "EGRESS":
                egress[fields[1]][int(fields[2])] = int(fields[3])
            elif fields[0] == "DEPART":
                departures[(int(fields[1]), int(fields[2]))] = int(fields[3])
            elif fields[0] == "PAIR":
                pairs.setdefault(int(fields[1]), []).append((int(fields[4]), int(fields[2]), int(fields[3])))
            elif fields[0] == "LAST":
                last[fields[1]] = int(fields[2])
    return groups, consumes, egress, departures, pairs, last


def check(test, out, log, wrong=False):
    with open(os.path.join(out, test + ".json")) as record_file:
        data = json.load(record_file)
    tod = data["settings"]["tod"]
    groups, consumes, egress, departures, pairs, last = parse_log(log)
    inputs = read_inputs(os.path.join(out, test + ".blocks"))
    passed = 0
    failed = 0
    notes = []

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("MISS", text)

    coverage = {"empty_slot": 0, "marker_slot": 0, "crossing": 0, "zero_to_ffff": 0, "reserved_nonzero": 0,
                "carry_out": 0}
    for client in "ab":
        lane_base = 0 if client == "a" else 20
        records = data["records"][client]

        # fixed latency from the consuming read to the partition port, found by matching each read
        # block with a group sent that many cycles later
        by_cycle = {g["cycle"]: g for g in groups[client] if not g["marker"]}
        plain_groups = dict(zip([g["cycle"] for g in groups[client] if not g["marker"]],
                                group_values(groups[client])))
        written = inputs[client]
        hits = {}
        for delay in range(1, 17):
            hits[delay] = sum(1 for j, cycle in enumerate(consumes[client])
                              if plain_groups.get(cycle + delay) == written[j])
        ranked = sorted(hits, key=hits.get, reverse=True)
        latency = ranked[0]
        missing = [cycle for cycle in consumes[client] if cycle + latency not in by_cycle]
        verdict(not missing and hits[latency] > 2 * hits[ranked[1]],
                f"{client}: read to port latency not constant ({hits[latency]} of {len(consumes[client])} "
                f"blocks after {latency} cycles, {len(missing)} missing)")
        verdict(latency <= 12, f"{client}: read to port latency {latency} cycles")
        best = (latency, hits[latency])
        print(f"NOTE {client}: port register {latency} cycles after the read cycle, "
              f"{len(consumes[client])} blocks read, {best[1]} unchanged")
        consumed_cycles = set(cycle + latency for cycle in consumes[client])
        first = min(consumed_cycles, default=0)
        for g in groups[client]:
            if not g["marker"] and g["cycle"] not in consumed_cycles and g["cycle"] > first:
                verdict(all((b & 3) == model.SYNC_CONTROL for _, b in g["blocks"]),
                        f"{client}: group at {g['cycle']} is neither a read block nor an inserted idle")

        # client stream, markers left out
        stream = []
        for g in groups[client]:
            if g["marker"]:
                continue
            for i, (index, block) in enumerate(g["blocks"]):
                stream.append((block, 4 * g["group"] + i, index, g["cycle"]))
        plain = model.descramble_blocks([block for block, _, _, _ in stream])

        # frames as sent, with the lane, index and port cycle of every block. A frame cut by an
        # inserted error block is kept as cut, so the frames stay in step with the records.
        frames = []
        current = None
        for position, block in enumerate(plain):
            data_bytes = model.payload_bytes(block)
            sync = model.block_sync(block)
            if sync == model.SYNC_DATA:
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
        verdict(len(frames) == len(records), f"{client}: {len(frames)} frames sent, {len(records)} expected")
        cut = sum(1 for frame in frames if frame["cut"])
        if cut:
            print(f"NOTE {client}: {cut} frames cut by inserted error blocks")

        corrected = 0
        for number, (frame, record) in enumerate(zip(frames, records)):
            if frame["cut"]:
                continue
            sent = bytes(frame["bytes"])
            given = bytes.fromhex(record["frame"])
            offsets = model.classify(given)
            if offsets is None:
                verdict(sent == given, f"{client} frame {number}: changed although it is not an event message")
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
            if wrong and number == 0:
                expected = expected[:offsets["correction"] + 7] + bytes([expected[offsets["correction"] + 7] ^ 1]) \
                    + expected[offsets["correction"] + 8:]
            verdict(sent == expected, f"{client} frame {number}: differs from the model"
                                      f"\n  sent     {sent.hex()}\n  expected {expected.hex()}")

            # the egress time against the prediction from the lane's latest pair at the read
            point = stream[frame["start"] + 1]
            lane, index = lane_base + point[1], point[2]
            read_cycle = point[3] - latency
            seen = [pair for pair in pairs.get(lane, []) if pair[0] <= read_cycle - 1]
            if not seen:
                verdict(False, f"{client} frame {number}: no departure pair before the read")
            else:
                _, pair_index, pair_time = seen[-1]
                predicted = model.egress_reserved(pair_time, (index - pair_index) % 64, read_cycle % (1 << 16),
                                                  (tod + read_cycle) % model.NS_PER_SECOND, 0)
                verdict(egress_time == predicted, f"{client} frame {number}: egress time {egress_time}, "
                                                  f"predicted {predicted} from pair {pair_index} at {pair_time}")

            # and against the emulated departure of the timestamp point's block
            tick = departures.get((lane, index))
            if tick is None:
                verdict(False, f"{client} frame {number}: no departure of lane {lane} block {index}")
            else:
                true_ns = (tod + tick / 20.0 + 10 * UNIT_INTERVAL_NS) % model.NS_PER_SECOND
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
        verdict(cut_reports == 0 or cut, f"{client}: {len(egress[client])} corrections reported, {corrected} expected")
        # the last sequence may also come from a later message that was cut after its sequenceId
        allowed = set()
        for frame, record in zip(frames, records):
            offsets = model.classify(bytes.fromhex(record["frame"]))
            if offsets is None or offsets["sequence"] is None:
                continue
            value = int.from_bytes(bytes.fromhex(record["frame"])[offsets["sequence"]:offsets["sequence"] + 2], "big")
            if not frame["cut"]:
                allowed = {value}
            else:
                allowed.add(value)
        if allowed:
            verdict(last.get(client) in allowed, f"{client}: last sequence {last.get(client)}, expected {allowed}")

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
    print(f"egress {test}: {passed} passed, {failed} failed")
    return failed == 0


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
    _, _, egress, _, _, _ = parse_log(log)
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
