#!/usr/bin/env python3
import struct
import sys
import zlib
from pathlib import Path

HEAD_MAC = bytes.fromhex("024F54440001")
HEAD_IP = bytes([192, 168, 10, 2])
HOST_MAC = bytes.fromhex("3CA82A112233")
HOST_IP = bytes([192, 168, 10, 1])
HOST_PORT = 40000
CONTROL_PORT = 5000
TRACE_PORT = 5001


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_udp(source_ip, destination_ip, source_port, destination_port, payload):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 28 + len(payload), 0, 0x4000, 64, 17, 0,
                         source_ip, destination_ip)
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + struct.pack("!HHHH", source_port, destination_port, 8 + len(payload), 0) + payload


def ethernet(destination, source, ethertype, payload):
    frame = destination + source + struct.pack("!H", ethertype) + payload
    return frame + b"\0" * max(0, 60 - len(frame))


def wire(frame):
    return b"\x55" * 7 + b"\xd5" + frame + struct.pack("<I", zlib.crc32(frame))


def request(opcode, epoch, sequence, address, data):
    return struct.pack("!HBBHHII", 0x4F54, 1, opcode, epoch, sequence, address, data)


def main():
    out = Path(sys.argv[1])
    out.parent.mkdir(parents=True, exist_ok=True)
    vectors = []

    # REQUESTS AND ARP, host to head
    for opcode, epoch, sequence, address, data in ((2, 1, 5, 0x20, 750), (4, 0, 0, 0, 0),
                                                   (1, 0xBEEF, 0xFFFF, 0x171C, 0)):
        frame = ethernet(HEAD_MAC, HOST_MAC, 0x0800,
                         ipv4_udp(HOST_IP, HEAD_IP, HOST_PORT, CONTROL_PORT,
                                  request(opcode, epoch, sequence, address, data)))
        vectors.append((f"request {opcode} {epoch} {sequence} {address} {data}", wire(frame)))
    arp = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP, bytes(6), HEAD_IP)
    vectors.append(("arp_request", wire(ethernet(b"\xff" * 6, HOST_MAC, 0x0806, arp))))

    # REPLIES AND TRACES, head to host
    body = request(0x82, 1, 5, 0x20, 750) + bytes(4)
    vectors.append(("reply", ethernet(HOST_MAC, HEAD_MAC, 0x0800,
                                      ipv4_udp(HEAD_IP, HOST_IP, CONTROL_PORT, HOST_PORT, body))))
    arp = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, HEAD_MAC, HEAD_IP, HOST_MAC, HOST_IP)
    vectors.append(("arp_reply", ethernet(HOST_MAC, HEAD_MAC, 0x0806, arp)))
    payload = struct.pack("!IBBBBIIIHBBHHIIII", 0x4F544454, 2, 3, 0, 7, 2, 40, 299, 0x82, 0, 0, 256, 1,
                          300, 0x39A3D70A, 0x39A3D70A, 75) + bytes(range(256)) * 4
    vectors.append(("trace", ethernet(HOST_MAC, HEAD_MAC, 0x0800,
                                      ipv4_udp(HEAD_IP, HOST_IP, TRACE_PORT, HOST_PORT, payload))))

    out.write_text("".join(f"{name.replace(' ', '_')} {data.hex()}\n" for name, data in vectors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
