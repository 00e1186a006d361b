#!/usr/bin/env python3
import random
import struct
import sys
import zlib
from pathlib import Path

HEAD_MAC = bytes.fromhex("024F54440001")
HEAD_IP = bytes([192, 168, 10, 2])
TRACE_PORT = 5001
HOST_MAC = bytes.fromhex("3CA82A112233")
HOST_IP = bytes([192, 168, 10, 1])
HOST_PORT = 40000
EPOCH = 0x0007
CONTROL_PORT = 5000
BROADCAST = b"\xff" * 6

MEASURED_BG = 1 << 7
DARK_OVERFLOW = 1 << 8
SATURATED = 1 << 3


def binary32(value):
    return struct.unpack("!I", struct.pack("!f", value))[0]


# DWELLS
# The first dwell is sent in rounds 0 to 3, the next one in round 4. The background memory of the
# corrector array is 16 words {overflow, binary32}, the used word of channel c at address c and
# the measured one at 8 + c. Every word differs, even where MEASURED_BG says that the used word
# is the measured one, so that a read of the wrong address changes the frame.
DWELLS = [
    {
        "sequence": 0x12345678, "shots": 99_871, "triggers": 100_000, "setting": 1,
        "dark_shots": 50_021,
        "channels": [
            # window_start, dead_bins, table_id, flags
            (0x000080 + 0x40 * c, 256 + 17 * c, 0x30 + c,
             [0x0000, 0x0002, 0x0001, 0x0024][c % 4] | (MEASURED_BG if c in (1, 2, 6) else 0))
            for c in range(8)
        ],
        "used": [binary32(2.5e-6 * (c + 1)) if c != 4 else 0 for c in range(8)],
        "measured": [binary32(3.1e-6 * (c + 2)) for c in range(8)],
        "overflow": [2, 5],
    },
    {
        "sequence": 0x12345679, "shots": 49_998_100, "triggers": 50_009_822, "setting": 2,
        "dark_shots": 25_004_911,
        "channels": [
            (0x0000C0 + 0x40 * c, 256 + 17 * c, 0x38 + c,
             [0x0001, 0x0000, 0x0022, 0x0004][c % 4] | (MEASURED_BG if c in (0, 3, 4, 7) else 0))
            for c in range(8)
        ],
        "used": [binary32(1.25e-5 / (c + 1)) for c in range(8)],
        "measured": [binary32(1.7e-5 / (c + 3)) if c != 5 else 0 for c in range(8)],
        "overflow": [0, 6],
    },
]
TRACE_ROUNDS = 5
FIRST_DWELL_ROUNDS = 4
REPLIES = 6
TRACE_FRAME_BYTES = 1110


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame))


def ipv4(source, destination, payload, checksum_ok=True, flags=0x4000, ihl=5, protocol=17):
    # A header length other than 5 is claimed without adding options, so only
    # that field makes the header wrong.
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, 20 + len(payload), 0, flags, 64,
                         protocol, 0, source, destination)
    value = checksum(header)
    if not checksum_ok:
        value ^= 0x0100
    return header[:10] + struct.pack("!H", value) + header[12:] + payload


def udp(source_ip, destination_ip, source_port, destination_port, payload, with_checksum=False,
        checksum_ok=True):
    length = 8 + len(payload)
    header = struct.pack("!HHHH", source_port, destination_port, length, 0)
    if with_checksum:
        pseudo = source_ip + destination_ip + struct.pack("!BBH", 0, 17, length)
        value = checksum(pseudo + header + payload) or 0xFFFF
        if not checksum_ok:
            value ^= 0x0040
        header = header[:6] + struct.pack("!H", value)
    return header + payload


def ethernet(destination, source, ethertype, payload, pad=True):
    frame = destination + source + struct.pack("!H", ethertype) + payload
    if pad and len(frame) < 60:
        frame += b"\0" * (60 - len(frame))
    return frame


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip,
                       target_mac, target_ip)


def hexline(value, width_bits):
    return f"{value:0{(width_bits + 3) // 4}x}"


def command_word(kind, mac, ip, port, request):
    return (kind << 224) | (int.from_bytes(mac, "big") << 176) | (int.from_bytes(ip, "big") << 144) \
        | (port << 128) | int.from_bytes(request, "big")


# RECEIVE CASES

def receive_cases(rng):
    peer_mac = bytes.fromhex("3CA82A445566")
    peer_ip = bytes([192, 168, 10, 7])
    peer_port = 51234
    request = bytes.fromhex("4F54010200070012000000340000ABCD")

    def request_frame(destination_mac=HEAD_MAC, destination_ip=HEAD_IP, port=CONTROL_PORT,
                      payload=request, udp_checksum=False, udp_checksum_ok=True, ip_ok=True,
                      flags=0x4000, ihl=5):
        datagram = udp(peer_ip, destination_ip, peer_port, port, payload, udp_checksum, udp_checksum_ok)
        return ethernet(destination_mac, peer_mac, 0x0800,
                        ipv4(peer_ip, destination_ip, datagram, ip_ok, flags, ihl))

    accepted = command_word(0, peer_mac, peer_ip, peer_port, request)
    arp_command = command_word(1, peer_mac, peer_ip, 0, b"\0" * 16)
    preamble = b"\x55" * 7 + b"\xd5"
    cases = []

    def add(name, frame, outcome, command=0, good_fcs=True, error_at=None, start=preamble):
        wire = frame + fcs(frame)
        if not good_fcs:
            wire = wire[:-1] + bytes([wire[-1] ^ 0x5A])
        cases.append((name, start + wire, outcome, command, error_at))

    add("udp_request", request_frame(), 0, accepted)
    add("udp_request_with_checksum", request_frame(udp_checksum=True), 0, accepted)
    add("arp_request", ethernet(BROADCAST, peer_mac, 0x0806,
                                arp(1, peer_mac, peer_ip, b"\0" * 6, HEAD_IP)), 0, arp_command)
    add("arp_other_address", ethernet(BROADCAST, peer_mac, 0x0806,
                                      arp(1, peer_mac, peer_ip, b"\0" * 6, bytes([192, 168, 10, 9]))), 1)
    add("arp_reply_ignored", ethernet(HEAD_MAC, peer_mac, 0x0806,
                                      arp(2, peer_mac, peer_ip, HEAD_MAC, HEAD_IP)), 1)
    add("bad_fcs", request_frame(), 2, good_fcs=False)
    add("runt_63_bytes", request_frame()[:59], 1)
    add("oversize_1600_bytes", request_frame() + bytes(1596 - 60), 1)
    add("wrong_destination_mac", request_frame(destination_mac=bytes.fromhex("024F54440002")), 1)
    add("broadcast_request", request_frame(destination_mac=BROADCAST), 0, accepted)
    add("bad_ip_checksum", request_frame(ip_ok=False), 1)
    add("fragment", request_frame(flags=0x2000), 1)
    # MF clear at offset 185 (1,480 bytes), the last piece of a datagram cut for a 1,500-byte MTU
    add("last_fragment", request_frame(flags=0x00B9), 1)
    add("ip_header_length_6", request_frame(ihl=6), 1)
    add("wrong_ip", request_frame(destination_ip=bytes([192, 168, 10, 3])), 1)
    add("wrong_port", request_frame(port=5001), 1)
    add("wrong_payload_length", request_frame(payload=request + b"\0\0\0\0"), 1)
    add("bad_udp_checksum", request_frame(udp_checksum=True, udp_checksum_ok=False), 1)
    add("receive_error", request_frame(), 1, error_at=30)
    add("short_preamble", request_frame(), 0, accepted, start=b"\x55\x55\xd5")
    add("bad_preamble", request_frame(), 1, start=b"\x55\x55\x57\x55\xd5")
    add("udp_request_again", request_frame(), 0, accepted)
    return cases


# TRANSMIT FRAMES

def trace_frame(dwell, channel, segment, saturated, words):
    window_start, dead_bins, table_id, flags = dwell["channels"][channel]
    if saturated:
        flags |= SATURATED
    if channel in dwell["overflow"]:
        flags |= DARK_OVERFLOW
    header = struct.pack("!4sBBBBIIIHBBHHIIII", b"OTDT", 2, channel, dwell["setting"], segment,
                         dwell["sequence"], window_start, dwell["shots"], flags, table_id, 0, dead_bins,
                         EPOCH, dwell["triggers"], dwell["used"][channel], dwell["measured"][channel],
                         dwell["dark_shots"])
    assert len(header) == 44
    payload = header + b"".join(struct.pack("!I", w) for w in words)
    datagram = udp(HEAD_IP, HOST_IP, TRACE_PORT, HOST_PORT, payload)
    frame = ethernet(HOST_MAC, HEAD_MAC, 0x0800, ipv4(HEAD_IP, HOST_IP, datagram))
    assert len(frame) == TRACE_FRAME_BYTES
    return frame + fcs(frame)


def snapshot_lines(dwell):
    # dwell_common_t {sequence, shots, triggers, setting, dark_shots} and dwell_channel_t
    # {window_start, dead_bins, table_id, flags}
    common = (dwell["sequence"] << 98) | (dwell["shots"] << 66) | (dwell["triggers"] << 34) \
        | (dwell["setting"] << 32) | dwell["dark_shots"]
    lines = [hexline(common, 130)]
    for window_start, dead_bins, table_id, flags in dwell["channels"]:
        channel = (window_start << 37) | (dead_bins << 24) | (table_id << 16) | flags
        lines.append(hexline(channel, 130))
    return lines


def background_lines(dwell):
    words = list(dwell["used"])
    words += [(int(c in dwell["overflow"]) << 32) | dwell["measured"][c] for c in range(8)]
    assert len(set(w & 0xFFFFFFFF for w in words)) == 16
    return [hexline(w, 33) for w in words]


def reply_frame(kind, mac, ip, port, body):
    if kind == 1:
        frame = ethernet(mac, HEAD_MAC, 0x0806, arp(2, HEAD_MAC, HEAD_IP, mac, ip))
    else:
        datagram = udp(HEAD_IP, ip, CONTROL_PORT, port, body)
        frame = ethernet(mac, HEAD_MAC, 0x0800, ipv4(HEAD_IP, ip, datagram))
    return frame + fcs(frame)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)

    (out / "config.memh").write_text("\n".join(hexline(v, 48) for v in [
        int.from_bytes(HEAD_MAC, "big"), int.from_bytes(HEAD_IP, "big"), TRACE_PORT,
        int.from_bytes(HOST_MAC, "big"), int.from_bytes(HOST_IP, "big"), HOST_PORT, EPOCH]) + "\n")

    for name, dwell in zip(["", "_next"], DWELLS):
        (out / f"snapshot{name}.memh").write_text("\n".join(snapshot_lines(dwell)) + "\n")
        (out / f"background{name}.memh").write_text("\n".join(background_lines(dwell)) + "\n")
    assert all(a != b for a, b in zip(*(background_lines(dwell) for dwell in DWELLS)))

    # Trace id t: round t // 16, channel (t % 16) // 2, buffer t % 2.
    meta_lines, word_lines, frames = [], [], []
    for trace in range(16 * TRACE_ROUNDS):
        channel, buffer = (trace % 16) // 2, trace % 2
        segment = (3 * trace + channel) % 16
        saturated = int(trace % 5 == 0)
        words = [rng.getrandbits(32) for _ in range(256)]
        meta_lines.append(f"{(channel << 6) | (buffer << 5) | (segment << 1) | saturated:03x}")
        word_lines += [f"{w:08x}" for w in words]
        dwell = DWELLS[int(trace >= 16 * FIRST_DWELL_ROUNDS)]
        frames.append(trace_frame(dwell, channel, segment, saturated, words))

    reply_lines = []
    for reply in range(REPLIES):
        kind = 1 if reply % 3 == 1 else 0
        mac = bytes([0x3C, 0xA8, 0x2A, 0x10, 0x00, reply])
        ip = bytes([192, 168, 10, 100 + reply])
        port = 50000 + reply
        body = bytes(rng.randrange(256) for _ in range(20))
        word = (kind << 256) | (int.from_bytes(mac, "big") << 208) | (int.from_bytes(ip, "big") << 176) \
            | (port << 160) | int.from_bytes(body, "big")
        reply_lines.append(hexline(word, 257))
        frames.append(reply_frame(kind, mac, ip, port, body))

    (out / "trace_meta.memh").write_text("\n".join(meta_lines) + "\n")
    (out / "trace_words.memh").write_text("\n".join(word_lines) + "\n")
    (out / "replies.memh").write_text("\n".join(reply_lines) + "\n")

    offset, index, data = 0, [], []
    for frame in frames:
        index.append(f"{offset:06x}{len(frame):04x}")
        data += [f"{b:02x}" for b in frame]
        offset += len(frame)
    (out / "tx_index.memh").write_text("\n".join(index) + "\n")
    (out / "tx_bytes.memh").write_text("\n".join(data) + "\n")

    offset, index, data, commands, names = 0, [], [], [], []
    for name, wire, outcome, command, error_at in receive_cases(rng):
        error = 0xFFFF if error_at is None else error_at
        index.append(f"{offset:06x}{len(wire):04x}{error:04x}{outcome:x}")
        data += [f"{b:02x}" for b in wire]
        commands.append(hexline(command, 225))
        names.append(name)
        offset += len(wire)
    (out / "rx_index.memh").write_text("\n".join(index) + "\n")
    (out / "rx_bytes.memh").write_text("\n".join(data) + "\n")
    (out / "rx_commands.memh").write_text("\n".join(commands) + "\n")
    (out / "rx_names.txt").write_text("\n".join(names) + "\n")
    print(f"{len(names)} receive cases, {len(frames)} transmit frames written to {out}")


if __name__ == "__main__":
    main()
