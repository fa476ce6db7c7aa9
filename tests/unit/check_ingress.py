#!/usr/bin/env python3
"""Check the frames that tests/unit/ingress_tb.sv printed, recomputing every checksum and FCS in full."""

import json
import os
import sys
from fractions import Fraction

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import marlin_model as model  # noqa: E402

NS_PER_SECOND = 1_000_000_000

# nominal Ethernet unit interval, ten of them from a block's first bit to the first bit after the SFD
UNIT_INTERVAL_NS = Fraction(32, 825)


def timestamp_point_reserved(tod_start, fraction, arrival):
    """Reserved field of the block stamped at arrival, in quarter ns of the time of day.

    The bench runs time_count and the time of day from one cycle count, so the time of day at count c is
    tod_start + c + fraction / 2^32 ns. The first bit after the SFD is at the pins ten unit intervals after
    the block's first bit, and its time is rounded to the nearest quarter ns.
    """
    quarters = 4 * (tod_start + Fraction(fraction, 1 << 32) + 10 * UNIT_INTERVAL_NS) + arrival
    return int(quarters + Fraction(1, 2)) % (4 * NS_PER_SECOND)


def full_udp_checksum(frame, udp_offset):
    ip = udp_offset - 20
    length = int.from_bytes(frame[udp_offset + 4:udp_offset + 6], "big")
    udp = bytearray(frame[udp_offset:udp_offset + length])
    udp[6:8] = bytes(2)
    pseudo = frame[ip + 12:ip + 20] + bytes([0, 17]) + length.to_bytes(2, "big")
    total = 0
    data = pseudo + bytes(udp)
    if len(data) % 2:
        data += b"\x00"
    for k in range(0, len(data), 2):
        total += (data[k] << 8) | data[k + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    value = ~total & 0xFFFF
    return 0xFFFF if value == 0 else value


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def check_frame(number, record, out, tod_start, fraction, errors):
    original = bytes.fromhex(record["input"])
    name = f"{record['client']} frame {number}"
    if len(out) != len(original):
        errors.append(f"{name}: length {len(out)}, sent {len(original)}")
        return
    if out != bytes.fromhex(record["expected"]):
        errors.append(f"{name}: differs from the model")

    sent_good = crc32(original[:-4]).to_bytes(4, "little") == original[-4:]
    out_good = crc32(out[:-4]).to_bytes(4, "little") == out[-4:]
    if sent_good != out_good:
        errors.append(f"{name}: FCS good {out_good}, sent good {sent_good}")
    if not sent_good:
        error_sent = int.from_bytes(original[-4:], "little") ^ crc32(original[:-4])
        error_out = int.from_bytes(out[-4:], "little") ^ crc32(out[:-4])
        if error_sent != error_out:
            errors.append(f"{name}: bad FCS not kept by the same error")

    offsets = record["offsets"]
    changed = set()
    if record["kind"]:
        reserved = offsets["reserved"]
        changed |= set(range(reserved, reserved + 4))
        value = int.from_bytes(out[reserved:reserved + 4], "big")
        want = timestamp_point_reserved(tod_start, fraction, record["arrival"])
        if value != want:
            errors.append(f"{name}: reserved {value >> 2} ns + {value & 3}/4, want {want >> 2} ns + {want & 3}/4")
        if value >> 2 >= NS_PER_SECOND:
            errors.append(f"{name}: reserved nanoseconds {value >> 2} out of range")
        if offsets["udp"] is not None:
            position = offsets["udp"] + 6
            changed |= {position, position + 1}
            sent = int.from_bytes(original[position:position + 2], "big")
            got = int.from_bytes(out[position:position + 2], "big")
            if sent == 0:
                if got != 0:
                    errors.append(f"{name}: zero checksum became {got:04x}")
            else:
                full = full_udp_checksum(out, offsets["udp"])
                if got != full:
                    errors.append(f"{name}: checksum {got:04x}, full recomputation {full:04x}")
    for k in range(len(out) - 4):
        if k not in changed and out[k] != original[k]:
            errors.append(f"{name}: byte {k} changed")
            break


def main():
    if len(sys.argv) != 3:
        print("usage: check_ingress.py LOG JSON")
        return 1
    with open(sys.argv[2]) as source:
        setup = json.load(source)
    blocks = {"a": [], "b": []}
    with open(sys.argv[1]) as log:
        for line in log:
            if line.startswith("OUT "):
                _, client, value = line.split()
                blocks[client].append(int(value, 16))
    errors = []
    checked = 0
    zero_results = 0
    wraps = 0
    for client in ("a", "b"):
        decoded = model.decode_stream(model.reverse_transcode_stream(blocks[client]))
        records = [frame for frame in setup["frames"] if frame["client"] == client]
        if len(decoded) != len(records):
            errors.append(f"client {client}: {len(decoded)} frames out, {len(records)} sent")
        for number, (record, (out, whole)) in enumerate(zip(records, decoded)):
            if not whole:
                errors.append(f"client {client} frame {number}: cut")
                continue
            check_frame(number, record, out, setup["tod_start"], setup["fraction"], errors)
            checked += 1
            offsets = record["offsets"]
            if record["kind"] and offsets["udp"] is not None:
                position = offsets["udp"] + 6
                if out[position:position + 2] == b"\xff\xff":
                    zero_results += 1
            if record["kind"] and (record["reserved"] >> 2) > NS_PER_SECOND - 1000:
                wraps += 1
    for error in errors[:20]:
        print("CHECK FAIL: " + error)
    print(f"FIGURE frames_checked {checked} checksum_ffff {zero_results} near_second_end {wraps}")
    if errors:
        print(f"CHECK FAIL: {len(errors)} errors")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
