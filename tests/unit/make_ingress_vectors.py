#!/usr/bin/env python3
"""Write stimulus and expected blocks for tests/unit/ingress_tb.sv."""

import argparse
import json
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import check_ingress  # noqa: E402
import make_cases  # noqa: E402
import marlin_model as model  # noqa: E402

CASE_FILES = ("ptp_layer2", "ptp_vlan", "ptp_udp", "r5_udp_sync_90", "r5_l2_delay_req_slot3", "r8_short",
              "bad_fcs", "non_ptp")

# arrival of a client's 66-bit blocks at the pins, 0.64 ns apart, in quarter nanoseconds
QUARTERS_PER_BLOCK = 2.56
PIPE_DELAY_CYCLES = 24
FLUSH_GROUPS = 6

# a loss starts once the groups before it have left, and alignment returns before the next group is offered
LOSS_DELAY_CYCLES = 30
REALIGN_LEAD_CYCLES = 4
LOST_GROUPS = 24

# source scrambler states at the first block, non-zero as on a running link, so that the history that the
# descrambler holds after reset is wrong for each client's first block
SCRAMBLER_START = {"a": 0x2D519C37A0E64B1, "b": 0x1B7E8205C93F04D}


def read_frames(name):
    frames = []
    with open(os.path.join(here, "..", "cases", name + ".frames")) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            client, gap, data = line.split()
            frames.append((client, int(gap), bytes.fromhex(data)))
    return frames


def reserved_of(arrival, tod_start, tod_fraction):
    """Reserved field of the frame whose timestamp point lies in the block stamped at arrival."""
    return check_ingress.timestamp_point_reserved(tod_start, tod_fraction, arrival)


class Client:
    def __init__(self, name, first_quarter):
        self.name = name
        self.first_quarter = first_quarter
        self.entries = []

    def add(self, gap, frame):
        self.entries.append((gap, frame))

    def realign(self, lost_groups):
        self.entries.append((None, lost_groups))

    def offer(self, group):
        last = self.first_quarter + int((4 * group + 3) * QUARTERS_PER_BLOCK)
        return last // 4 + PIPE_DELAY_CYCLES


def build(clients, tod_start, tod_fraction):
    """Return (groups, expected, frames, windows) for both clients."""
    groups = []
    expected = []
    frames = []
    windows = []
    for client in clients:
        blocks = []
        out_blocks = []
        lost = set()

        # each alignment opens with an idle group, whose first block leaves as an error block
        def align():
            blocks.extend([model.idle_block()] * 4)
            out_blocks.extend([model.error_block()] + [model.idle_block()] * 3)

        # the newest group stays in the hold stage and is cleared at a loss, so the last flush group never leaves
        def flush():
            tail = (-len(blocks)) % 4 + 4 * FLUSH_GROUPS
            blocks.extend([model.idle_block()] * tail)
            out_blocks.extend([model.idle_block()] * tail)
            for g in range(len(out_blocks) // 4 - 1):
                expected.append((client.name, model.transcode(out_blocks[4 * g:4 * g + 4])))
            out_blocks.clear()

        align()
        for gap, entry in client.entries:
            if gap is None:
                flush()
                last = len(blocks) // 4 - 1
                for g in range(entry):
                    lost.add(last + 1 + g)
                blocks.extend([model.idle_block()] * (4 * entry))
                loss = (client.name, client.offer(last) + LOSS_DELAY_CYCLES,
                        client.offer(last + entry + 1) - REALIGN_LEAD_CYCLES)
                assert loss[1] < loss[2], "too few lost groups for a loss window"
                windows.append(loss)
                align()
                continue
            frame = entry
            start = len(blocks) + gap
            stamp_block = start + 1
            arrival = client.first_quarter + int(stamp_block * QUARTERS_PER_BLOCK)
            reserved = reserved_of(arrival, tod_start, tod_fraction)
            stamped = model.ingress_stamp(frame, reserved)
            offsets = model.classify(frame)
            blocks.extend(model.encode_stream([(gap, frame)]))
            out_blocks.extend(model.encode_stream([(gap, stamped)]))
            frames.append({
                "client": client.name, "input": frame.hex(), "expected": stamped.hex(),
                "kind": int(offsets is not None), "reserved": reserved, "arrival": arrival,
                "offsets": offsets,
            })
        flush()

        # lost groups go through the source scrambler but are never offered, as before a marker row
        scrambled = model.scramble_blocks(blocks, SCRAMBLER_START[client.name])
        for g in range(len(blocks) // 4):
            if g in lost:
                continue
            data = 0
            stamps = 0
            for i in range(4):
                k = 4 * g + i
                data |= scrambled[k] << (66 * i)
                quarter = client.first_quarter + int(k * QUARTERS_PER_BLOCK)
                stamps |= (quarter % (1 << 18)) << (18 * i)
            groups.append((client.offer(g), client.name, data, stamps))
    groups.sort(key=lambda entry: (entry[0], entry[1]))
    return groups, expected, frames, windows


def write(path, groups, expected, frames, windows, tod_start, tod_fraction):
    with open(path, "w") as out:
        out.write(f"T x {tod_start} {tod_fraction:08x} 0\n")
        for client, first, last in windows:
            out.write(f"A {client} {first} {last:x} 0\n")
        for client in ("a", "b"):
            stamped = sum(frame["kind"] for frame in frames if frame["client"] == client)
            out.write(f"S {client} {stamped} 0 0\n")
        for offer, client, data, stamps in groups:
            out.write(f"G {client} {offer} {data:066x} {stamps:018x}\n")
        for client, block in expected:
            out.write(f"E {client} 0 {block:066x} 0\n")
        out.write("X x 0 0 0\n")


def cases_set():
    clients = {"a": Client("a", 4 * 300), "b": Client("b", 4 * 310 + 1)}
    for name in CASE_FILES:
        for client, gap, frame in read_frames(name):
            clients[client].add(gap, frame)
    return [clients["a"], clients["b"]], 123_456_789, 0


def checksum_set():
    """UDP checksums: non-zero reserved fields as received, zero checksums, and a result of zero."""
    a = Client("a", 4 * 300)
    b = Client("b", 4 * 300 + 2)
    fraction = 0
    tod_start = 700_000_000
    plain = make_cases.sync(90, reserved=0x89ABCDEF)
    for gap in (1, 2, 3, 4):
        a.add(gap, make_cases.udp(plain))
        a.add(gap, make_cases.udp(make_cases.delay_req(91, reserved=0x00010002), vlan=0x0123))
        b.add(gap, make_cases.udp(plain, checksum=False))
        b.add(gap, make_cases.udp(make_cases.sync(92, reserved=0xFFFFFFFF), vlan=0x0ABC, checksum=False))
    # frames whose stamped checksum computes to zero, which must be sent as 0xFFFF
    for client, gap, vlan in ((a, 2, None), (a, 3, 0x0055), (b, 1, None), (b, 4, 0x0777)):
        position = len([model.idle_block()] * 4) + sum(
            g + model.frame_block_count(len(f)) for g, f in client.entries) + gap
        arrival = client.first_quarter + int((position + 1) * QUARTERS_PER_BLOCK)
        reserved = reserved_of(arrival, tod_start, fraction)
        client.add(gap, zero_result_frame(reserved, vlan))
    return [a, b], tod_start, fraction


def zero_result_frame(reserved, vlan):
    """A UDP Sync whose checksum, recomputed with the stamped reserved field, is zero."""
    message = bytearray(make_cases.sync(93, reserved=0x13572468))

    def stamped_sum(filler):
        message[34:36] = filler.to_bytes(2, "big")
        frame = make_cases.udp(bytes(message), vlan=vlan)
        offsets = model.classify(frame)
        udp = bytearray(frame[offsets["udp"]:offsets["udp"] + 8 + len(message)])
        udp[24:28] = reserved.to_bytes(4, "big")
        udp[6:8] = bytes(2)
        ip = offsets["udp"] - 20
        pseudo = frame[ip + 12:ip + 20] + bytes([0, 17]) + len(udp).to_bytes(2, "big")
        return frame, model.ones_add(model.ones_sum(pseudo), model.ones_sum(bytes(udp)))

    _, rest = stamped_sum(0)
    frame, total = stamped_sum(~rest & 0xFFFF)
    assert total == 0xFFFF
    return frame


def second_set(shift):
    """Arrivals just before a second boundary, converted after it, with a fraction that rounds up.

    The boundary moves by shift cycles between sets, so that some conversion falls in the last
    nanosecond of the second, where the rounded time of day is a whole second.
    """
    a = Client("a", 4 * 300)
    b = Client("b", 4 * 300 + 3)
    fraction = 0xF0000000
    for gap in (1, 2, 3, 4, 2, 3, 1, 4):
        a.add(gap, make_cases.udp(make_cases.sync(95, reserved=0x0BADF00D)))
        b.add(gap, make_cases.layer2(make_cases.delay_req(96)))
    tod_start = model.NS_PER_SECOND - 330 - shift
    return [a, b], tod_start, fraction


def realign_set():
    """An alignment loss of each client between frames, while the other client sends frames."""
    a = Client("a", 4 * 300)
    b = Client("b", 4 * 300 + 1)
    a.add(1, make_cases.udp(make_cases.sync(97)))
    a.realign(LOST_GROUPS)
    for gap in (2, 1, 4, 3, 1):
        a.add(gap, make_cases.udp(make_cases.sync(98), vlan=0x0321))
    for gap in (1, 3, 2, 2, 1, 3, 4, 1, 2, 3, 1, 2):
        b.add(gap, make_cases.layer2(make_cases.delay_req(99)))
    b.realign(LOST_GROUPS + 7)
    for gap in (2, 4):
        b.add(gap, make_cases.udp(make_cases.delay_req(100)))
    return [a, b], 250_000_000, 0


def timestamp_point_set():
    """A time of day 0.1875 ns into its quarter ns, so the first bit after the SFD falls 0.575 ns into it.

    A time of day rounded before the ten unit intervals are added gives a result a quarter late.
    """
    a = Client("a", 4 * 300)
    b = Client("b", 4 * 300 + 2)
    for gap in (1, 2, 3, 4):
        a.add(gap, make_cases.udp(make_cases.sync(101)))
        a.add(gap, make_cases.layer2(make_cases.delay_req(102), vlan=0x0456))
        b.add(gap, make_cases.layer2(make_cases.sync(103)))
        b.add(gap, make_cases.udp(make_cases.delay_req(104), vlan=0x0789))
    return [a, b], 333_000_000, 0x30000000


SETS = {"cases": cases_set, "checksum": checksum_set, "realign": realign_set,
        "timestamp_point": timestamp_point_set}
for _shift in range(8):
    SETS[f"second{_shift}"] = (lambda shift: lambda: second_set(shift))(_shift)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, make in SETS.items():
        clients, tod_start, fraction = make()
        groups, expected, frames, windows = build(clients, tod_start, fraction)
        write(os.path.join(arguments.out, name + ".vec"), groups, expected, frames, windows, tod_start,
              fraction)
        with open(os.path.join(arguments.out, name + ".json"), "w") as out:
            json.dump({"tod_start": tod_start, "fraction": fraction, "frames": frames}, out)


if __name__ == "__main__":
    main()
