import json
import pathlib

OUT = pathlib.Path(__file__).resolve().parent
HANDLE = (5 << 10) | 3


def ramp(start, count):
    return bytes((start + k) & 0xFF for k in range(count)).hex()


setup = [
    {"write_descriptor": {"index": 3, "length": 2048, "first": 10, "key": 5}},
    {"write_page": {"index": 10, "frame": "0x100"}},
    {"write_page": {"index": 11, "frame": "0x2a7"}},
]


def sem(address, increment, status, count=1):
    return {
        "address": hex(address),
        "increment": None if increment is None else hex(increment),
        "status": status,
        "count": count,
    }


cases = {}

cases["aligned_reads"] = {
  "items": setup + [
    {"read_descriptor": 3}, {"read_page": "0x1000b"}, {"read_descriptor": 7}, {"read_page": 12},
    {"packet": {"message": 6, "region": HANDLE, "offset": "0x40", "bytes": 128, "last": True, "seed": 16}}],
  "expect": {"memory": {"0x1000040": ramp(16, 128)}, "semaphores": [
    sem(0x30, 1, 0), sem(3, 0x11402800800, 2), sem(0x1000b, 0x2a7, 2), sem(7, 0, 2), sem(12, None, 2)],
    "open_messages": []}}

cases["out_of_order_unaligned"] = {
  "items": setup + [
    {"packet": {"message": 9, "region": HANDLE, "offset": "0x10050", "bytes": 40, "packet": 2, "last": True, "seed": 192}},
    {"packet": {"message": 9, "region": HANDLE, "offset": "0xff90", "bytes": 96, "packet": 0, "seed": 0}},
    {"beat": {"message": 9, "region": HANDLE, "offset": "0xfff0", "packet": 1, "seed": 96}},
    {"beat": {"message": 14, "region": HANDLE, "offset": "0x8000", "packet": 0, "last": True, "end": True, "seed": 7}},
    {"beat": {"message": 9, "region": HANDLE, "offset": "0x10030", "packet": 1, "end": True, "seed": 160, "byte_en": "0xffffffff"}}],
  "expect": {"memory": {"0x100ff90": ramp(0, 112), "0x2a70000": ramp(112, 120), "0x1008000": ramp(7, 64)},
             "semaphores": [sem(0x48, 3, 0), sem(0x70, 1, 0)]}}

cases["sparse_byte_enables"] = {
  "items": setup + [
    {"beat": {"message": 13, "region": HANDLE, "offset": "0x2025", "seed": 64, "end": True, "last": True,
              "byte_en": "0x80000000000f0f01"}},
    {"beat": {"message": 17, "region": HANDLE, "offset": "0x3000", "seed": 1, "end": True, "last": True, "byte_en": 0}}],
  "expect": {"memory": {"0x1002025": "40", "0x100202d": "48494a4b", "0x1002035": "50515253", "0x1002064": "7f"},
             "semaphores": [sem(0x68, 1, 0), sem(0x88, 1, 0)]}}

cases["config_between_packets"] = {
  "items": setup + [
    {"packet": {"message": 4, "region": HANDLE, "offset": "0x100", "bytes": 64, "packet": 0, "seed": 1}},
    {"write_page": {"index": 10, "frame": "0x333"}},
    {"invalidate": {}},
    {"packet": {"message": 4, "region": HANDLE, "offset": "0x140", "bytes": 64, "packet": 1, "last": True, "seed": 65}},
    {"quiesce": {}},
    {"set_base": "0x1000"},
    {"packet": {"message": 4, "region": HANDLE, "offset": "0x180", "bytes": 32, "last": True, "seed": 128}}],
  "expect": {"memory": {"0x1000100": ramp(1, 64), "0x3330140": ramp(65, 64) + ramp(128, 32)},
             "semaphores": [sem(0x20, 2, 0), sem(0x1020, 1, 0)]}}

cases["shared_line"] = {
  "items": setup + [
    {"beat": {"message": 0, "region": HANDLE, "offset": "0x500", "packet": 0, "seed": 0, "byte_en": "0xffffffffff", "end": True}},
    {"beat": {"message": 1, "region": HANDLE, "offset": "0x400", "seed": 160, "byte_en": "0xffffffff", "end": True, "last": True}},
    {"beat": {"message": 0, "region": HANDLE, "offset": "0x528", "packet": 1, "last": True, "seed": 40, "byte_en": "0x0fffffffffffffff", "end": True}},
    {"beat": {"message": 5, "region": HANDLE, "offset": "0x420", "seed": 192, "byte_en": "0xffffffff", "end": True, "last": True}}],
  "expect": {"memory": {"0x1000400": ramp(160, 64), "0x1000500": ramp(0, 100)},
             "semaphores": [sem(0x0, 2, 0), sem(0x8, 1, 0), sem(0x28, 1, 0)]}}

cases["overlap_and_reuse"] = {
  "items": setup + [
    {"packet": {"message": 2, "region": HANDLE, "offset": "0x600", "bytes": 16, "last": True, "seed": 0x11}},
    {"packet": {"message": 3, "region": HANDLE, "offset": "0x600", "bytes": 16, "last": True, "seed": 0x22}},
    {"quiesce": {}},
    {"packet": {"message": 7, "region": HANDLE, "offset": "0x600", "bytes": 8, "last": True, "seed": 0x33}},
    {"packet": {"message": 2, "region": HANDLE, "offset": "0x608", "bytes": 4, "last": True, "seed": 0x44}},
    {"beat": {"message": 8, "region": HANDLE, "offset": "0x700", "seed": 0x55, "byte_en": "0xff", "end": True, "packet": 1}}],
  "expect": {"memory": {"0x1000600": ramp(0x33, 8) + ramp(0x44, 4)},
             "memory_choices": {hex(0x100060c + k): [hex(0x1d + k), hex(0x2e + k)] for k in range(4)},
             "semaphores": [sem(0x10, 1, 0, 2), sem(0x18, 1, 0), sem(0x38, 1, 0)],
             "open_messages": [8]}}

cases["errors_translation"] = {
  "items": setup + [
    {"beat": {"message": 20, "region": 5, "offset": 0, "seed": 1, "end": True, "last": True}},
    {"beat": {"message": 21, "region": (6 << 10) | 3, "offset": 0, "seed": 1, "end": True, "last": True}},
    {"beat": {"message": 22, "region": HANDLE, "offset": "0x20000", "seed": 1, "end": True, "last": True}},
    {"beat": {"message": 23, "region": HANDLE, "offset": "0x10000000", "seed": 1, "end": True, "last": True}},
    {"beat": {"message": 24, "region": HANDLE, "offset": "0x1fff8", "seed": 8, "byte_en": "0xff", "end": True, "last": True}},
    {"packet": {"message": 25, "region": HANDLE, "offset": "0x800", "bytes": 64, "packet": 0, "seed": 3}},
    {"packet": {"message": 25, "region": 5, "offset": "0x840", "bytes": 64, "packet": 1, "last": True, "seed": 3}}],
  "expect": {"memory": {"0x2a7fff8": ramp(8, 8), "0x1000800": ramp(3, 64)},
             "semaphores": [sem(8 * m, 1, 1) for m in (20, 21, 22, 23, 24)] + [sem(8 * 25, 2, 1)]}}

cases["errors_bresp"] = {
  "items": setup + [
    {"packet": {"message": 30, "region": HANDLE, "offset": "0x900", "bytes": 124, "last": True, "seed": 9}},
    {"beat": {"message": 31, "region": HANDLE, "offset": "0x940", "seed": 200, "byte_en": "0xf000000000000000", "end": True, "last": True}}],
  "bresp": [{"message": 30, "address": "0x1000950", "bresp": 2}],
  "expect": {"memory": {"0x1000900": ramp(9, 124) + ramp(200 + 60, 4)},
             "semaphores": [sem(8 * 30, 1, 1), sem(8 * 31, 1, 0)]}}

cases["errors_events"] = {
  "items": setup + [
    {"config": {"word0": "0x12345607"}},
    {"config": {"word0": "0x00"}},
    {"quiesce": {}},
    {"stray_response": {"bid": "0x45"}},
    {"stray_response": {"bid": "0x04"}},
    {"set_base": "0x100"},
    {"quiesce": {}},
    {"stray_response": {"bid": "0x80"}}],
  "expect": {"semaphores": [sem(7, 1, 3), sem(0, 1, 3), sem(0xa8, 2, 3), sem(0x80, 2, 3), sem(0x110, 2, 3)],
             "memory": {}}}

cases["reject_config_in_packet"] = {
  "items": setup + [
    {"beat": {"message": 1, "region": HANDLE, "offset": 0, "seed": 0}},
    {"invalidate": {}}],
  "expect": {"error": "configuration packet while a packet is open"}}

cases["reject_base_change"] = {
  "items": setup + [
    {"packet": {"message": 1, "region": HANDLE, "offset": 0, "bytes": 8, "last": True}},
    {"set_base": "0x40"}],
  "expect": {"error": "semaphore base changed"}}


for name, case in cases.items():
    case = {"generated_by": "tests/cases/model/make_cases.py", **case}
    with open(OUT / f"{name}.json", "w") as handle:
        json.dump(case, handle, indent=1)
        handle.write("\n")
