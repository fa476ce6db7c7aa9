SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_ORDERED_SET = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
CONTROL_TYPES = (0x1E, 0x2D, 0x33, 0x66, 0x55, 0x78, 0x4B) + TERMINATE_TYPES
CONTROL_ERROR = 0x1E

LANES = 20
NS_PER_SECOND = 1_000_000_000
QUARTERS_PER_SECOND = 4 * NS_PER_SECOND

MARKER_BYTES = (
    (0xC1, 0x68, 0x21), (0x9D, 0x71, 0x8E), (0x59, 0x4B, 0xE8), (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09), (0xDD, 0x14, 0xC2), (0x9A, 0x4A, 0x26), (0x7B, 0x45, 0x66),
    (0xA0, 0x24, 0x76), (0x68, 0xC9, 0xFB), (0xFD, 0x6C, 0x99), (0xB9, 0x91, 0x55),
    (0x5C, 0xB9, 0xB2), (0x1A, 0xF8, 0xBD), (0x83, 0xC7, 0xCA), (0x35, 0x36, 0xCD),
    (0xC4, 0x31, 0x4C), (0xAD, 0xD6, 0xB7), (0x5F, 0x66, 0x2A), (0xC0, 0xF0, 0xE5),
)

OTN_FRAME_BYTES = 4 * 4080
OTN_CHUNK_BYTES = 16
OTN_CHUNKS = OTN_FRAME_BYTES // OTN_CHUNK_BYTES
OTN_WORDS_PER_FRAME = OTN_CHUNKS // LANES * 2
OTN_LANE_CYCLE = LANES * OTN_WORDS_PER_FRAME
OTN_FAS = bytes((0xF6, 0xF6, 0xF6, 0x28, 0x28))

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_PTP = 0x88F7
ETHERTYPE_IPV4 = 0x0800
PTP_EVENT_PORT = 319
PTP_MESSAGE_TYPES = (0, 1)


# 64b/66b blocks

def make_block(sync, payload_bytes):
    value = sync
    for j, byte in enumerate(payload_bytes):
        value |= byte << (2 + 8 * j)
    return value


def block_sync(block):
    return block & 0x3


def block_payload(block):
    return block >> 2


def payload_bytes(block):
    payload = block_payload(block)
    return bytes((payload >> (8 * j)) & 0xFF for j in range(8))


def control_characters(characters):
    value = 0
    for k, character in enumerate(characters):
        value |= character << (7 * k)
    return value.to_bytes(7, "little")


def idle_block():
    return make_block(SYNC_CONTROL, bytes([TYPE_IDLE]) + bytes(7))


def error_block():
    return make_block(SYNC_CONTROL, bytes([TYPE_IDLE]) + control_characters([CONTROL_ERROR] * 8))


def local_fault_block():
    return make_block(SYNC_CONTROL, bytes([TYPE_ORDERED_SET, 0x00, 0x00, 0x01, 0x00, 0x00, 0x00, 0x00]))


def encode_frame(frame):
    preamble = bytes([0x55] * 6 + [0xD5])
    blocks = [make_block(SYNC_CONTROL, bytes([TYPE_START]) + preamble)]
    whole = len(frame) // 8
    for k in range(whole):
        blocks.append(make_block(SYNC_DATA, frame[8 * k:8 * k + 8]))
    tail = frame[8 * whole:]
    terminate = bytes([TERMINATE_TYPES[len(tail)]]) + tail
    blocks.append(make_block(SYNC_CONTROL, terminate + bytes(8 - len(terminate))))
    return blocks


def frame_block_count(frame_length):
    return frame_length // 8 + 2


def encode_stream(frames_with_gaps):
    blocks = []
    for gap, frame in frames_with_gaps:
        blocks.extend(idle_block() for _ in range(gap))
        blocks.extend(encode_frame(frame))
    return blocks


def decode_stream(blocks):
    """Return (frame, good) pairs; good is False for a frame cut by an error or a bad block."""
    frames = []
    current = None
    for block in blocks:
        sync = block_sync(block)
        data = payload_bytes(block)
        if sync == SYNC_DATA:
            if current is not None:
                current.extend(data)
            continue
        if sync != SYNC_CONTROL:
            if current is not None:
                frames.append((bytes(current), False))
                current = None
            continue
        block_type = data[0]
        if block_type == TYPE_START:
            if current is not None:
                frames.append((bytes(current), False))
            current = bytearray()
        elif block_type in TERMINATE_TYPES:
            if current is not None:
                count = TERMINATE_TYPES.index(block_type)
                current.extend(data[1:1 + count])
                frames.append((bytes(current), True))
                current = None
        elif current is not None:
            frames.append((bytes(current), False))
            current = None
    return frames


# scrambler x^58 + x^39 + 1

class Scrambler:
    def __init__(self, state=0):
        self.state = state & ((1 << 58) - 1)

    def _step(self, bit, descramble):
        feedback = ((self.state >> 38) ^ (self.state >> 57)) & 1
        out = bit ^ feedback
        scrambled = bit if descramble else out
        self.state = ((self.state << 1) | scrambled) & ((1 << 58) - 1)
        return out

    def payload(self, payload, descramble=False):
        out = 0
        for i in range(64):
            out |= self._step((payload >> i) & 1, descramble) << i
        return out

    def block(self, block, descramble=False):
        return block_sync(block) | (self.payload(block_payload(block), descramble) << 2)


def scramble_blocks(blocks, state=0):
    scrambler = Scrambler(state)
    return [scrambler.block(block) for block in blocks]


def descramble_blocks(blocks, state=0):
    scrambler = Scrambler(state)
    return [scrambler.block(block, descramble=True) for block in blocks]


# 256b/257b transcoding

def transcode(blocks):
    """Four 66-bit blocks (descrambled) to one 257-bit block."""
    assert len(blocks) == 4
    payloads = [block_payload(block) for block in blocks]
    is_data = [block_sync(block) == SYNC_DATA for block in blocks]
    for block in blocks:
        if block_sync(block) not in (SYNC_DATA, SYNC_CONTROL):
            raise ValueError("invalid sync header")
    if all(is_data):
        value = 1
        for i, payload in enumerate(payloads):
            value |= payload << (1 + 64 * i)
        return value
    value = 0
    for i in range(4):
        value |= int(is_data[i]) << (1 + i)
    first_control = is_data.index(False)
    position = 5
    for i, payload in enumerate(payloads):
        if i == first_control:
            value |= (payload >> 4) << position
            position += 60
        else:
            value |= payload << position
            position += 64
    return value


def reverse_transcode(value):
    """One 257-bit block to four 66-bit blocks; an invalid block gives four error blocks."""
    if value & 1:
        return [make_block(SYNC_DATA, ((value >> (1 + 64 * i)) & ((1 << 64) - 1)).to_bytes(8, "little"))
                for i in range(4)]
    flags = [(value >> (1 + i)) & 1 for i in range(4)]
    if all(flags):
        return [error_block()] * 4
    first_control = flags.index(0)
    blocks = []
    position = 5
    for i in range(4):
        if i == first_control:
            field = (value >> position) & ((1 << 60) - 1)
            position += 60
            high = field & 0xF
            types = [t for t in CONTROL_TYPES if t >> 4 == high]
            if len(types) != 1:
                return [error_block()] * 4
            payload = (field << 4) | (types[0] & 0xF)
        else:
            payload = (value >> position) & ((1 << 64) - 1)
            position += 64
        sync = SYNC_DATA if flags[i] else SYNC_CONTROL
        blocks.append(sync | (payload << 2))
    return blocks


def transcode_stream(blocks):
    return [transcode(blocks[k:k + 4]) for k in range(0, len(blocks) - len(blocks) % 4, 4)]


def reverse_transcode_stream(values):
    blocks = []
    for value in values:
        blocks.extend(reverse_transcode(value))
    return blocks


# alignment markers and BIP (IEEE 802.3, Clause 82.2.8, Table 82-4)

BIP_POSITIONS = [
    [2 + 8 * k for k in range(8)],
    [3 + 8 * k for k in range(8)],
    [4 + 8 * k for k in range(8)],
    [0] + [5 + 8 * k for k in range(8)],
    [1] + [6 + 8 * k for k in range(8)],
    [7 + 8 * k for k in range(8)],
    [8 + 8 * k for k in range(8)],
    [9 + 8 * k for k in range(8)],
]


def bip_of_block(block):
    value = 0
    for bit, positions in enumerate(BIP_POSITIONS):
        parity = 0
        for position in positions:
            parity ^= (block >> position) & 1
        value |= parity << bit
    return value


def marker_block(lane, bip):
    m0, m1, m2 = MARKER_BYTES[lane]
    payload = bytes([m0, m1, m2, bip, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip ^ 0xFF])
    return make_block(SYNC_CONTROL, payload)


def marker_lane(block):
    if block_sync(block) != SYNC_CONTROL:
        return None
    data = payload_bytes(block)
    for lane, (m0, m1, m2) in enumerate(MARKER_BYTES):
        if (data[0], data[1], data[2]) == (m0, m1, m2) and \
           (data[4], data[5], data[6]) == (m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF):
            return lane
    return None


def distribute_ethernet(blocks, marker_spacing):
    """Scrambled client blocks to 20 logical lanes, a marker row first and every marker_spacing blocks."""
    lanes = [[] for _ in range(LANES)]
    bips = [0] * LANES
    data_per_row = LANES * (marker_spacing - 1)
    rows = (len(blocks) + data_per_row - 1) // data_per_row
    index = 0
    for _ in range(rows):
        for lane in range(LANES):
            marker = marker_block(lane, bips[lane])
            lanes[lane].append(marker)
            bips[lane] = bip_of_block(marker)
        for _ in range(marker_spacing - 1):
            for lane in range(LANES):
                block = blocks[index] if index < len(blocks) else None
                index += 1
                if block is None:
                    return lanes
                lanes[lane].append(block)
                bips[lane] ^= bip_of_block(block)
    return lanes


def block_bits(block):
    return [(block >> i) & 1 for i in range(66)]


def bits_to_block(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= bit << i
    return value


# bit multiplex onto SerDes words

def multiplex(lane_bits):
    """Five local lane bit streams to one serial stream, bit k from local lane k mod 5."""
    length = min(len(bits) for bits in lane_bits)
    serial = []
    for j in range(length):
        for lane in range(5):
            serial.append(lane_bits[lane][j])
    return serial


def demultiplex(serial):
    return [serial[lane::5] for lane in range(5)]


def bits_to_words(serial):
    words = []
    for k in range(0, len(serial) - len(serial) % 64, 64):
        word = 0
        for i in range(64):
            word |= serial[k + i] << i
        words.append(word)
    return words


def words_to_bits(words):
    serial = []
    for word in words:
        serial.extend((word >> i) & 1 for i in range(64))
    return serial


def ethernet_serdes_words(lanes, partition):
    base = 5 * (partition % 4)
    lane_bits = []
    for local in range(5):
        bits = []
        for block in lanes[base + local]:
            bits.extend(block_bits(block))
        lane_bits.append(bits)
    return bits_to_words(multiplex(lane_bits))


def ethernet_transmit(blocks, marker_spacing):
    """Descrambled client blocks to the SerDes words of the client's four partitions."""
    lanes = distribute_ethernet(scramble_blocks(blocks), marker_spacing)
    return [ethernet_serdes_words(lanes, partition) for partition in range(4)]


# receive lanes, deskew and reorder

def block_lock(bits):
    """Bit position of the first of 64 consecutive valid sync headers, or None."""
    best = None
    for offset in range(66):
        run = 0
        for k in range((len(bits) - offset) // 66):
            position = offset + 66 * k
            run = run + 1 if bits[position] != bits[position + 1] else 0
            if run == 64:
                start = position - 66 * 63
                if best is None or start < best:
                    best = start
                break
    return best


def ethernet_receive(partition_words, marker_spacing):
    """SerDes words of four partitions, starting at one instant, to scrambled client blocks.

    Returns (blocks, bip_errors). Every lane must show at least two markers.
    """
    lanes = {}
    for words in partition_words:
        serial = words_to_bits(words)
        for local, bits in enumerate(demultiplex(serial)):
            offset = block_lock(bits)
            if offset is None:
                raise ValueError("no block lock")
            count = (len(bits) - offset) // 66
            blocks = [bits_to_block(bits[offset + 66 * k:offset + 66 * k + 66]) for k in range(count)]
            markers = [k for k, block in enumerate(blocks) if marker_lane(block) is not None]
            confirmed = [k for k in markers if k + marker_spacing in markers]
            if not confirmed:
                raise ValueError("no marker lock")
            lane = marker_lane(blocks[confirmed[0]])
            times = [(offset + 66 * k) * 5 + local for k in markers]
            lanes[lane] = (blocks, markers, times)
    if sorted(lanes) != list(range(LANES)):
        raise ValueError("lanes missing")

    reference = max(entry[2][0] for entry in lanes.values())
    half_row = marker_spacing * 66 * 5 // 2
    starts = {}
    for lane, (blocks, markers, times) in lanes.items():
        chosen = [k for k, time in zip(markers, times) if abs(time - reference) < half_row]
        starts[lane] = chosen[0]

    bip_errors = 0
    for lane, (blocks, markers, _) in lanes.items():
        bip = None
        for k in range(starts[lane], len(blocks)):
            block = blocks[k]
            if (k - starts[lane]) % marker_spacing == 0:
                if marker_lane(block) != lane:
                    raise ValueError("marker row out of step")
                received = payload_bytes(block)[3]
                if bip is not None and received != bip:
                    bip_errors += 1
                bip = 0
            bip ^= bip_of_block(block)

    length = min(len(lanes[lane][0]) - starts[lane] for lane in range(LANES))
    stream = []
    for k in range(length):
        if k % marker_spacing == 0:
            continue
        for lane in range(LANES):
            stream.append(lanes[lane][0][starts[lane] + k])
    return stream, bip_errors


# OTN over OTL4.4

def otn_frame(llm, multiframe, payload):
    """An OTU4 frame whose FAS, LLM and MFAS open the first row; payload fills the rest."""
    header = OTN_FAS + bytes([llm % 240, multiframe % 256])
    body = bytes(payload[:OTN_FRAME_BYTES - len(header)])
    body += bytes(OTN_FRAME_BYTES - len(header) - len(body))
    return header + body


def otn_blocks(frames):
    blocks = []
    for frame in frames:
        for k in range(0, OTN_FRAME_BYTES, 2 * OTN_CHUNK_BYTES):
            value = 1 if k == 0 else 0
            for b, byte in enumerate(frame[k:k + 2 * OTN_CHUNK_BYTES]):
                for m in range(8):
                    value |= ((byte >> (7 - m)) & 1) << (1 + 8 * b + m)
            blocks.append(value)
    return blocks


def otn_frames_from_blocks(blocks):
    frames = []
    current = None
    for value in blocks:
        if value & 1:
            if current is not None:
                frames.append(bytes(current))
            current = bytearray()
        if current is None:
            continue
        for b in range(2 * OTN_CHUNK_BYTES):
            byte = 0
            for m in range(8):
                byte |= ((value >> (1 + 8 * b + m)) & 1) << (7 - m)
            current.append(byte)
    if current is not None and len(current) == OTN_FRAME_BYTES:
        frames.append(bytes(current))
    return frames


def otn_distribute(frames):
    """Frames to 20 logical lane byte streams; each frame's starting lane is its LLM mod 20."""
    lanes = [bytearray() for _ in range(LANES)]
    for frame in frames:
        start = frame[5] % LANES
        for c in range(OTN_CHUNKS):
            chunk = frame[c * OTN_CHUNK_BYTES:(c + 1) * OTN_CHUNK_BYTES]
            lanes[(start + c) % LANES].extend(chunk)
    return lanes


def bytes_to_bits_msb_first(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - m)) & 1 for m in range(8))
    return bits


def bits_to_bytes_msb_first(bits):
    data = bytearray()
    for k in range(0, len(bits) - len(bits) % 8, 8):
        byte = 0
        for m in range(8):
            byte |= bits[k + m] << (7 - m)
        data.append(byte)
    return bytes(data)


def otn_transmit(frames):
    lanes = otn_distribute(frames)
    words = []
    for partition in range(4):
        lane_bits = [bytes_to_bits_msb_first(lanes[5 * partition + local]) for local in range(5)]
        words.append(bits_to_words(multiplex(lane_bits)))
    return words


def find_fas(bits):
    """Bit position of the first FAS in a lane bit stream, or None."""
    best = None
    for alignment in range(8):
        data = bits_to_bytes_msb_first(bits[alignment:])
        index = data.find(OTN_FAS)
        if index >= 0:
            position = alignment + 8 * index
            if best is None or position < best:
                best = position
    return best


def otn_receive(partition_words):
    """SerDes words of four partitions, starting at one instant, to whole OTU4 frames."""
    lanes = {}
    for words in partition_words:
        serial = words_to_bits(words)
        for bits in demultiplex(serial):
            found = find_fas(bits)
            if found is None:
                raise ValueError("no frame lock")
            data = bits_to_bytes_msb_first(bits[found % 64:])
            fas_word = found // 64
            lane = data[8 * fas_word + 5] % LANES
            lanes[lane] = (data, OTN_WORDS_PER_FRAME * lane - fas_word)
    if sorted(lanes) != list(range(LANES)):
        raise ValueError("lanes missing")

    reference = lanes[0][1]
    aligned = {}
    for lane, (data, position) in lanes.items():
        while position - reference > OTN_LANE_CYCLE // 2:
            position -= OTN_LANE_CYCLE
        while reference - position > OTN_LANE_CYCLE // 2:
            position += OTN_LANE_CYCLE
        aligned[lane] = (data, position)
    start = max(position for _, position in aligned.values())
    start = -(-start // OTN_WORDS_PER_FRAME) * OTN_WORDS_PER_FRAME
    end = min(position + len(data) // 8 for data, position in aligned.values())

    frames = []
    frame_start = start
    while frame_start + OTN_WORDS_PER_FRAME <= end:
        rotation = (frame_start // OTN_WORDS_PER_FRAME) % LANES
        frame = bytearray()
        for m in range(OTN_WORDS_PER_FRAME // 2):
            for c in range(LANES):
                data, position = aligned[(rotation + c) % LANES]
                index = (frame_start + 2 * m - position) * 8
                frame.extend(data[index:index + OTN_CHUNK_BYTES])
        frames.append(bytes(frame))
        frame_start += OTN_WORDS_PER_FRAME
    return frames


# CRC-32 of IEEE 802.3 and the FCS

def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def append_fcs(body):
    return body + crc32(body).to_bytes(4, "little")


def fcs_good(frame):
    return crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:]


def update_fcs(old_frame, new_body):
    """Differential FCS update: a bad FCS stays bad by the same error."""
    old_body = old_frame[:-4]
    old_fcs = int.from_bytes(old_frame[-4:], "little")
    new_fcs = old_fcs ^ crc32(old_body) ^ crc32(new_body)
    return new_body + new_fcs.to_bytes(4, "little")


# one's complement checksums (RFC 1071, RFC 1624, RFC 768)

def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for k in range(0, len(data), 2):
        total = ones_add(total, (data[k] << 8) | data[k + 1])
    return total


def ipv4_header_checksum(header):
    zeroed = header[:10] + b"\x00\x00" + header[12:]
    return ~ones_sum(zeroed) & 0xFFFF


def udp_checksum(source, destination, udp):
    pseudo = source + destination + bytes([0, 17]) + len(udp).to_bytes(2, "big")
    zeroed = udp[:6] + b"\x00\x00" + udp[8:]
    value = ~ones_add(ones_sum(pseudo), ones_sum(zeroed)) & 0xFFFF
    return 0xFFFF if value == 0 else value


def rfc1624_update(checksum, old_words, new_words):
    """RFC 1624, Section 3, equation 3: HC' = ~(~HC + ~m + m')."""
    total = ~checksum & 0xFFFF
    for old, new in zip(old_words, new_words):
        total = ones_add(total, ~old & 0xFFFF)
        total = ones_add(total, new)
    return ~total & 0xFFFF


def checksum_update(checksum, old_words, new_words):
    """UDP checksum update; a result of zero is sent as 0xFFFF (RFC 768)."""
    value = rfc1624_update(checksum, old_words, new_words)
    return 0xFFFF if value == 0 else value


def words_of(data):
    return [(data[k] << 8) | data[k + 1] for k in range(0, len(data), 2)]


# PTP classification

def classify(frame):
    """Return the field offsets of a PTP event message that the block stamps, or None.

    The offsets count from the destination address. checksum is None when the UDP checksum is absent or
    zero.
    """
    body_end = len(frame) - 4
    offset = 12
    if body_end < offset + 2:
        return None
    ethertype = int.from_bytes(frame[offset:offset + 2], "big")
    offset += 2
    if ethertype == ETHERTYPE_VLAN:
        if body_end < offset + 4:
            return None
        ethertype = int.from_bytes(frame[offset + 2:offset + 4], "big")
        offset += 4
    checksum = None
    udp = None
    if ethertype == ETHERTYPE_PTP:
        header = offset
    elif ethertype == ETHERTYPE_IPV4:
        if body_end < offset + 28:
            return None
        ip = frame[offset:offset + 20]
        if ip[0] != 0x45 or ip[9] != 17:
            return None
        if ip[6] & 0x20 or ((ip[6] & 0x1F) << 8 | ip[7]):
            return None
        if int.from_bytes(ip[2:4], "big") < 72:
            return None
        udp = offset + 20
        if int.from_bytes(frame[udp + 2:udp + 4], "big") != PTP_EVENT_PORT:
            return None
        if int.from_bytes(frame[udp + 6:udp + 8], "big") != 0:
            checksum = udp + 6
        header = udp + 8
    else:
        return None
    if body_end < header + 4:
        return None
    if frame[header + 1] & 0xF != 2:
        return None
    if int.from_bytes(frame[header + 2:header + 4], "big") < 44:
        return None
    if frame[header] & 0xF not in PTP_MESSAGE_TYPES:
        return None
    reserved = header + 16
    if reserved + 4 > body_end:
        return None
    sequence = header + 30
    return {
        "header": header,
        "correction": header + 8,
        "reserved": reserved,
        "checksum": checksum,
        "udp": udp,
        "sequence": sequence if sequence + 2 <= body_end else None,
        "message_type": frame[header] & 0xF,
    }


# time arithmetic

def tod_quarters(nanoseconds, fraction):
    """Time of day in quarter nanoseconds, the 32-bit fraction rounded to the nearest quarter."""
    return 4 * nanoseconds + ((fraction + (1 << 29)) >> 30)


def arrival_reserved(tod_ns, tod_fraction, time_count_now, stamp):
    """Reserved-field time of an arrival stamp (18 bits, quarter cycles) taken time_count_now ago."""
    age = ((time_count_now << 2) - stamp) % (1 << 18)
    return (tod_quarters(tod_ns, tod_fraction) - age) % QUARTERS_PER_SECOND


def residence_quarters(egress, ingress):
    difference = egress - ingress
    if difference < 0:
        difference += QUARTERS_PER_SECOND
    return difference


# departure prediction, in units of 2^-8 ns

ETHERNET_BLOCK_FINE = 32768 / 10
PAYLOAD_OFFSET_FINE = round(10 * 256 / 25.78125) + 32


def block_distance_fine(distance):
    """distance blocks at the nominal 12.8 ns, rounded half up to 2^-8 ns."""
    return (distance * 32768 + 5) // 10


def egress_reserved(pair_time, distance, time_count, tod_ns, tod_fraction):
    """Reserved-field time of the departure of payload bit 0 of a block distance blocks after a pair.

    pair_time is the pair's 18-bit stamp and time_count the count sampled with tod_ns and tod_fraction.
    """
    ahead = (pair_time * 64 + block_distance_fine(distance) + PAYLOAD_OFFSET_FINE - time_count * 256) % (1 << 24)
    if ahead >> 23:
        ahead -= 1 << 24
    value = (tod_ns * 256 + (tod_fraction >> 24) + ahead) >> 6
    return value % QUARTERS_PER_SECOND


def corrected(correction, egress, ingress):
    value = correction + (residence_quarters(egress, ingress) << 14)
    value &= (1 << 64) - 1
    return value - (1 << 64) if value >> 63 else value


# field patches of both directions

def _patch(frame, fields, offsets):
    body = bytearray(frame[:-4])
    checksum_offset = offsets["checksum"]
    old_words = []
    new_words = []
    for position, value in fields:
        udp_relative = position - offsets["udp"] if offsets["udp"] is not None else 0
        assert udp_relative % 2 == 0
        old_words += words_of(body[position:position + len(value)])
        new_words += words_of(value)
        body[position:position + len(value)] = value
    if checksum_offset is not None:
        checksum = int.from_bytes(body[checksum_offset:checksum_offset + 2], "big")
        body[checksum_offset:checksum_offset + 2] = \
            checksum_update(checksum, old_words, new_words).to_bytes(2, "big")
    return update_fcs(frame, bytes(body))


def ingress_stamp(frame, reserved_time, enabled=True):
    """Write the arrival time into the reserved field of an event message; other frames pass."""
    offsets = classify(frame) if enabled else None
    if offsets is None:
        return frame
    value = reserved_time.to_bytes(4, "big")
    return _patch(frame, [(offsets["reserved"], value)], offsets)


def egress_correct(frame, egress_time, enabled=True):
    """Add the residence time to correctionField and clear the reserved field."""
    offsets = classify(frame) if enabled else None
    if offsets is None:
        return frame
    position = offsets["correction"]
    correction = int.from_bytes(frame[position:position + 8], "big", signed=True)
    ingress_time = int.from_bytes(frame[offsets["reserved"]:offsets["reserved"] + 4], "big")
    new_correction = corrected(correction, egress_time, ingress_time)
    fields = [
        (position, new_correction.to_bytes(8, "big", signed=True)),
        (offsets["reserved"], bytes(4)),
    ]
    return _patch(frame, fields, offsets)


# frame builders

def ptp_message(message_type, sequence, correction=0, reserved=0, length=44, version=2):
    header = bytearray(34)
    header[0] = message_type & 0xF
    header[1] = version & 0xF
    header[2:4] = length.to_bytes(2, "big")
    header[4] = 0
    header[8:16] = correction.to_bytes(8, "big", signed=True)
    header[16:20] = reserved.to_bytes(4, "big")
    header[20:28] = bytes.fromhex("0011223344556677")
    header[28:30] = (1).to_bytes(2, "big")
    header[30:32] = sequence.to_bytes(2, "big")
    header[32] = message_type & 0xF if message_type < 2 else 5
    header[33] = 0x7F
    return bytes(header) + bytes(length - 34 if length > 34 else 0)


def ethernet_header(destination, source, ethertype, vlan=None):
    header = destination + source
    if vlan is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def pad_and_fcs(body, bad_fcs=False):
    if len(body) < 60:
        body = body + bytes(60 - len(body))
    frame = append_fcs(body)
    if bad_fcs:
        frame = frame[:-1] + bytes([frame[-1] ^ 0x5A])
    return frame


def udp_ipv4_packet(payload, source_ip, destination_ip, destination_port, with_checksum=True,
                    total_length=None, flags_fragment=0, ihl=5, protocol=17, identification=0x1234):
    udp = bytearray(8)
    udp[0:2] = (319).to_bytes(2, "big")
    udp[2:4] = destination_port.to_bytes(2, "big")
    udp[4:6] = (8 + len(payload)).to_bytes(2, "big")
    udp = bytes(udp) + payload
    if with_checksum:
        checksum = udp_checksum(source_ip, destination_ip, udp)
        udp = udp[:6] + checksum.to_bytes(2, "big") + udp[8:]
    ip = bytearray(4 * ihl)
    ip[0] = 0x40 | ihl
    length = total_length if total_length is not None else 4 * ihl + len(udp)
    ip[2:4] = length.to_bytes(2, "big")
    ip[4:6] = identification.to_bytes(2, "big")
    ip[6:8] = flags_fragment.to_bytes(2, "big")
    ip[8] = 64
    ip[9] = protocol
    ip[12:16] = source_ip
    ip[16:20] = destination_ip
    ip[10:12] = ipv4_header_checksum(bytes(ip)).to_bytes(2, "big")
    return bytes(ip) + udp
