#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter
from dataclasses import dataclass, field

LINE_BYTES = 64
DESCRIPTORS = 1024
PAGE_ENTRIES = 4096
MASK64 = (1 << 64) - 1
DESCRIPTOR_MASK = (1 << 41) - 1

OP_WRITE_DESCRIPTOR = 0x01
OP_WRITE_PAGE = 0x02
OP_READ_DESCRIPTOR = 0x03
OP_READ_PAGE = 0x04
OP_SET_BASE = 0x05
OP_INVALIDATE = 0x06

STATUS_GOOD = 0
STATUS_ERROR = 1
STATUS_ANSWER = 2
STATUS_EVENT = 3

CAUSE_OPCODE = 1
CAUSE_STRAY_RESPONSE = 2


class ModelError(Exception):
    """The stimulus breaks a sender rule, or its result would depend on timing."""


def number(value):
    if isinstance(value, bool):
        return int(value)
    if isinstance(value, int):
        return value
    return int(str(value).replace("_", ""), 0)


def descriptor_word(length, first, key, valid=True):
    return (int(valid) << 40) | ((key & 0x3F) << 34) | ((first & 0xFFF) << 22) | (length & 0x3FFFFF)


def descriptor_fields(word):
    return {
        "length": word & 0x3FFFFF,
        "first": (word >> 22) & 0xFFF,
        "key": (word >> 34) & 0x3F,
        "valid": bool((word >> 40) & 1),
    }


@dataclass
class Instance:
    """One use of a message number, from its first beat to its semaphore."""

    message: int
    start: int
    count: int = 0
    ended: set = field(default_factory=set)
    complete_at: int = -1
    synced_at: int = -1
    error: bool = False
    lines: set = field(default_factory=set)

    @property
    def complete(self):
        return self.complete_at >= 0

    def before(self, other):
        return self.synced_at >= 0 and self.synced_at <= other.start


@dataclass
class OpenPacket:
    region: int
    last: bool


@dataclass
class Result:
    memory: dict
    memory_choices: dict
    memory_pending: dict
    semaphores: Counter
    open_messages: list

    def answers(self):
        return {key: count for key, count in self.semaphores.items() if key[2] == STATUS_ANSWER}

    def to_json(self):
        return {
            "memory": byte_runs(self.memory),
            "memory_choices": {
                f"0x{address:x}": [f"0x{value:02x}" for value in values]
                for address, values in sorted(self.memory_choices.items())
            },
            "memory_pending": {
                f"0x{address:x}": [f"0x{value:02x}" for value in values]
                for address, values in sorted(self.memory_pending.items())
            },
            "semaphores": [
                {
                    "address": f"0x{address:x}",
                    "increment": None if increment is None else f"0x{increment:x}",
                    "status": status,
                    "count": count,
                }
                for (address, increment, status), count in sorted(
                    self.semaphores.items(), key=semaphore_order
                )
            ],
            "open_messages": self.open_messages,
        }


def semaphore_order(item):
    (address, increment, status), _ = item
    return (status, address, -1 if increment is None else increment)


def byte_runs(memory):
    runs = {}
    start = None
    previous = None
    data = bytearray()
    for address in sorted(memory):
        if previous is None or address != previous + 1:
            if start is not None:
                runs[f"0x{start:x}"] = data.hex()
            start = address
            data = bytearray()
        data.append(memory[address])
        previous = address
    if start is not None:
        runs[f"0x{start:x}"] = data.hex()
    return runs


def parse_runs(runs):
    memory = {}
    for start, text in runs.items():
        base = number(start)
        for i, value in enumerate(bytes.fromhex(text)):
            memory[base + i] = value
    return memory


class Engine:
    def __init__(self, bresp=()):
        self.descriptors = [0] * DESCRIPTORS
        self.pages = [None] * PAGE_ENTRIES
        self.base = 0
        self.position = 0
        self.instances = []
        self.current = {}
        self.open_packets = {}
        self.writes = {}
        self.semaphores = Counter()
        self.quiet = True
        self.stray_slices = set()
        self.bresp = {}
        for entry in bresp:
            message = number(entry["message"])
            line = number(entry["address"]) & ~(LINE_BYTES - 1)
            self.bresp[(message, line)] = number(entry.get("bresp", 2))

    # TRANSLATION
    def translate(self, region, line):
        word = self.descriptors[region & 0x3FF]
        fields = descriptor_fields(word)
        if not fields["valid"] or fields["key"] != region >> 10 or line >= fields["length"]:
            return None
        entry = (fields["first"] + (line >> 10)) % PAGE_ENTRIES
        frame = self.pages[entry]
        if frame is None:
            raise ModelError(f"page-list entry {entry} is used before it is written")
        return ((frame << 10) | (line & 0x3FF)) * LINE_BYTES

    # CONFIGURATION
    def configure(self, word0, word1, word2):
        if self.open_packets:
            raise ModelError("configuration packet while a packet is open")
        opcode = word0 & 0xFF
        if opcode == OP_WRITE_DESCRIPTOR:
            self.descriptors[word1 & 0x3FF] = word2 & DESCRIPTOR_MASK
        elif opcode == OP_WRITE_PAGE:
            self.pages[word1 & 0xFFF] = word2 & 0xFFFFFFFF
        elif opcode == OP_READ_DESCRIPTOR:
            self.emit(word1 & MASK64, self.descriptors[word1 & 0x3FF], STATUS_ANSWER)
        elif opcode == OP_READ_PAGE:
            self.emit(word1 & MASK64, self.pages[word1 & 0xFFF], STATUS_ANSWER)
        elif opcode == OP_SET_BASE:
            for instance in self.instances:
                if instance.complete and instance.synced_at < 0:
                    raise ModelError(
                        f"semaphore base changed while the semaphore of message "
                        f"{instance.message} may still be pending (quiesce first)"
                    )
            self.base = word2 & MASK64
        elif opcode == OP_INVALIDATE:
            pass
        else:
            self.emit(opcode, CAUSE_OPCODE, STATUS_EVENT)
        self.quiet = False

    def emit(self, address, increment, status):
        self.semaphores[(address, increment, status)] += 1

    def semaphore_address(self, message):
        return (self.base + 8 * message) & MASK64

    # DATA BEATS
    def instance_for(self, message):
        instance = self.current.get(message)
        if instance is not None and not instance.complete:
            return instance
        if instance is not None and instance.synced_at < 0:
            instance.synced_at = self.position
        instance = Instance(message=message, start=self.position)
        self.instances.append(instance)
        self.current[message] = instance
        return instance

    def beat(self, message, region, offset, packet, end, last, data, byte_en):
        if not 0 <= message < 256 or not 0 <= packet < 256:
            raise ModelError("message and packet must fit in 8 bits")
        region &= 0xFFFF
        offset &= 0xFFFFFFFF
        key = (message, packet)
        instance = self.instance_for(message)

        # packet bookkeeping
        if key in self.open_packets:
            state = self.open_packets[key]
            if state.region != region or state.last != last:
                raise ModelError(f"beats of packet {packet} of message {message} differ in region or last")
        else:
            if packet in instance.ended:
                raise ModelError(f"packet {packet} of message {message} is sent twice")
            if last:
                if instance.count and instance.count != packet + 1:
                    raise ModelError(f"message {message} has two final packets")
                if any(index > packet for index in instance.ended) or any(
                    k[1] > packet for k in self.open_packets if k[0] == message
                ):
                    raise ModelError(f"message {message} has a packet beyond its count")
                instance.count = packet + 1
            elif instance.count and packet >= instance.count:
                raise ModelError(f"packet {packet} of message {message} is beyond its count")
            self.open_packets[key] = OpenPacket(region, last)

        # slots and their translation
        if offset >> 28:
            instance.error = True
        else:
            first_line = offset >> 6
            lines = [first_line] + ([first_line + 1] if offset & 63 else [])
            frames = {}
            for line in lines:
                address = self.translate(region, line)
                if address is None:
                    instance.error = True
                frames[line] = address
            for i in range(LINE_BYTES):
                if not (byte_en >> i) & 1:
                    continue
                region_byte = offset + i
                line_address = frames[region_byte >> 6]
                if line_address is None:
                    continue
                physical = line_address + (region_byte & 63)
                self.writes.setdefault(physical, []).append((instance, data[i]))
                if line_address not in instance.lines:
                    instance.lines.add(line_address)
                    if self.bresp.get((message, line_address), 0):
                        instance.error = True

        # packet end and completion
        if end:
            del self.open_packets[key]
            instance.ended.add(packet)
            if instance.count and len(instance.ended) == instance.count:
                instance.complete_at = self.position
                status = STATUS_ERROR if instance.error else STATUS_GOOD
                self.emit(self.semaphore_address(message), instance.count, status)
        self.quiet = False

    # SENDER WAITS
    def quiesce(self):
        for instance in self.instances:
            if instance.complete and instance.synced_at < 0:
                instance.synced_at = self.position
        self.quiet = True
        self.stray_slices = set()

    def stray_response(self, bid):
        message = ((bid & 0x3F) << 2) | ((bid >> 6) & 3)
        if not self.quiet:
            raise ModelError("a stray write response is modelled only right after a quiesce")
        instance = self.current.get(message)
        if instance is not None and not instance.complete:
            raise ModelError(f"message {message} may have writes outstanding")
        if message & 3 in self.stray_slices:
            raise ModelError("two stray responses to one slice without a quiesce may be merged")
        self.stray_slices.add(message & 3)
        self.emit(self.semaphore_address(message), CAUSE_STRAY_RESPONSE, STATUS_EVENT)

    # RESULT
    def result(self):
        memory = {}
        choices = {}
        pending = {}
        for address, writers in self.writes.items():
            latest = [
                (instance, value)
                for instance, value in writers
                if not any(
                    other is not instance and instance.before(other) for other, _ in writers
                )
            ]
            values = sorted({value for _, value in latest})
            if any(not instance.complete for instance, _ in latest):
                pending[address] = values
            elif len(values) == 1:
                memory[address] = values[0]
            else:
                choices[address] = values
        open_messages = sorted(
            instance.message for instance in self.instances if not instance.complete
        )
        return Result(memory, choices, pending, Counter(self.semaphores), open_messages)


# STIMULUS FORMAT
def beat_bytes(item):
    data = bytearray(LINE_BYTES)
    if "data" in item:
        raw = bytes.fromhex(item["data"])
        if len(raw) > LINE_BYTES:
            raise ModelError("beat data longer than 64 bytes")
        data[: len(raw)] = raw
    elif "seed" in item:
        seed = number(item["seed"])
        for i in range(LINE_BYTES):
            data[i] = (seed + i) & 0xFF
    return data


def expand(item):
    """Turn one stimulus item into engine calls (a list of (method, args))."""
    (kind, body), = item.items()
    if kind == "beat":
        byte_en = number(body.get("byte_en", (1 << 64) - 1))
        return [("beat", dict(
            message=number(body["message"]),
            region=number(body["region"]),
            offset=number(body["offset"]),
            packet=number(body.get("packet", 0)),
            end=bool(body.get("end", False)),
            last=bool(body.get("last", False)),
            data=beat_bytes(body),
            byte_en=byte_en,
        ))]
    if kind == "packet":
        offset = number(body["offset"])
        length = number(body["bytes"])
        seed = number(body.get("seed", 0))
        calls = []
        beats = (length + LINE_BYTES - 1) // LINE_BYTES
        for j in range(beats):
            size = min(LINE_BYTES, length - j * LINE_BYTES)
            data = bytearray((seed + j * LINE_BYTES + i) & 0xFF for i in range(LINE_BYTES))
            calls.append(("beat", dict(
                message=number(body["message"]),
                region=number(body["region"]),
                offset=offset + j * LINE_BYTES,
                packet=number(body.get("packet", 0)),
                end=j == beats - 1,
                last=bool(body.get("last", False)),
                data=data,
                byte_en=(1 << size) - 1,
            )))
        return calls
    if kind == "config":
        return [("configure", dict(
            word0=number(body.get("word0", 0)),
            word1=number(body.get("word1", 0)),
            word2=number(body.get("word2", 0)),
        ))]
    if kind == "write_descriptor":
        word = descriptor_word(
            number(body["length"]), number(body["first"]), number(body["key"]),
            bool(body.get("valid", True)),
        )
        return [("configure", dict(word0=OP_WRITE_DESCRIPTOR, word1=number(body["index"]), word2=word))]
    if kind == "write_page":
        return [("configure", dict(word0=OP_WRITE_PAGE, word1=number(body["index"]), word2=number(body["frame"])))]
    if kind == "read_descriptor":
        return [("configure", dict(word0=OP_READ_DESCRIPTOR, word1=number(body), word2=0))]
    if kind == "read_page":
        return [("configure", dict(word0=OP_READ_PAGE, word1=number(body), word2=0))]
    if kind == "set_base":
        return [("configure", dict(word0=OP_SET_BASE, word1=0, word2=number(body)))]
    if kind == "invalidate":
        return [("configure", dict(word0=OP_INVALIDATE, word1=0, word2=0))]
    if kind == "quiesce":
        return [("quiesce", {})]
    if kind == "stray_response":
        return [("stray_response", dict(bid=number(body["bid"])))]
    raise ModelError(f"unknown stimulus item {kind!r}")


def run(stimulus):
    engine = Engine(stimulus.get("bresp", ()))
    for item in stimulus["items"]:
        for method, arguments in expand(item):
            getattr(engine, method)(**arguments)
            engine.position += 1
    return engine.result()


def normalize_semaphores(entries):
    counts = Counter()
    for entry in entries:
        increment = entry["increment"]
        key = (
            number(entry["address"]),
            None if increment is None else number(increment),
            number(entry["status"]),
        )
        counts[key] += number(entry.get("count", 1))
    return counts


def compare(result, expect):
    """Return a list of differences between a result and an expectation."""
    differences = []
    if "memory" in expect:
        want = parse_runs(expect["memory"])
        for address in sorted(set(want) | set(result.memory)):
            if want.get(address) != result.memory.get(address):
                differences.append(
                    f"memory 0x{address:x}: model {result.memory.get(address)}, expected {want.get(address)}"
                )
    if "memory_choices" in expect:
        want = {number(a): sorted(number(v) for v in values) for a, values in expect["memory_choices"].items()}
        if want != result.memory_choices:
            differences.append(f"memory choices: model {result.memory_choices}, expected {want}")
    if "semaphores" in expect:
        want = normalize_semaphores(expect["semaphores"])
        if want != result.semaphores:
            missing = want - result.semaphores
            extra = result.semaphores - want
            differences.append(f"semaphores: missing {dict(missing)}, unexpected {dict(extra)}")
    if "open_messages" in expect and expect["open_messages"] != result.open_messages:
        differences.append(f"open messages: model {result.open_messages}, expected {expect['open_messages']}")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Byte-level reference model of the placement engine.")
    parser.add_argument("stimulus", help="stimulus file (JSON)")
    parser.add_argument("--check", action="store_true", help="compare with the file's expect section")
    arguments = parser.parse_args(argv)

    with open(arguments.stimulus) as handle:
        stimulus = json.load(handle)
    try:
        result = run(stimulus)
    except ModelError as error:
        if arguments.check and stimulus.get("expect", {}).get("error"):
            if stimulus["expect"]["error"] in str(error):
                print(f"PASS {arguments.stimulus}: rejected as expected ({error})")
                return 0
        print(f"model error: {error}", file=sys.stderr)
        return 2

    if not arguments.check:
        json.dump(result.to_json(), sys.stdout, indent=2)
        print()
        return 0
    differences = compare(result, stimulus.get("expect", {}))
    for line in differences:
        print(line)
    print(f"{'FAIL' if differences else 'PASS'} {arguments.stimulus}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
