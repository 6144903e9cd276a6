#!/usr/bin/env python3
"""Transaction-level reference model of bianca_disp at its ports.

The model takes descriptors, tail-calls, write-backs and credit returns in the
order the block accepts them, and gives the dispatch words, configuration
responses and counters that the Bianca-DISP interface document defines. Timing is not modelled:
a packet whose flow id is free is dispatched when it is accepted, and a parked
packet when the write-back that releases it is merged. Engine choice depends on
timing, so a dispatch carries the set of engines it may go to.
"""

import argparse
import sys
import zlib
from collections import deque
from dataclasses import dataclass, field

FLOWS = 4096
TABLE_ENTRIES = 512
ENGINES = 16
ENGINE_CREDITS = 4

KIND_PACKET = 0
KIND_CONFIG = 1
WORD_PACKET = 0
WORD_TAILCALL = 1
WORD_RESPONSE = 2

OP_TABLE_WRITE = 1
OP_TABLE_READ = 2
OP_COUNTER_READ = 3
OP_CONTEXT_READ = 4

STATUS_DONE = 0
STATUS_REFUSED = 1
STATUS_UNKNOWN = 2

RESET_ENTRY = 0xFFFF << 21


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Flow hash

def key_bytes(key):
    return key.to_bytes(40, "little")


def crc32_key(key):
    return zlib.crc32(key_bytes(key)) & 0xFFFFFFFF


def crc32_bitwise(key):
    crc = 0xFFFFFFFF
    for index in range(320):
        if (crc ^ (key >> index)) & 1:
            crc = (crc >> 1) ^ 0xEDB88320
        else:
            crc >>= 1
    return crc ^ 0xFFFFFFFF


@dataclass(frozen=True)
class FlowHash:
    crc: int

    @property
    def shard(self):
        return bits(self.crc, 0, 2)

    @property
    def index(self):
        return bits(self.crc, 2, 10)

    @property
    def bank(self):
        return bits(self.crc, 2, 2)

    @property
    def row(self):
        return bits(self.crc, 4, 8)

    @property
    def signature(self):
        return bits(self.crc, 12, 20)

    @property
    def flow(self):
        return bits(self.crc, 0, 12)


def flow_hash(key):
    return FlowHash(crc32_key(key))


# Flow context

@dataclass
class Context:
    valid: int = 0
    signature: int = 0
    program: int = 0
    packets: int = 0
    bytes: int = 0
    timestamp: int = 0
    state: int = 0

    def pack(self):
        return (self.valid
                | self.signature << 1
                | self.program << 21
                | self.packets << 30
                | self.bytes << 54
                | self.timestamp << 86
                | self.state << 110)

    @classmethod
    def unpack(cls, value):
        return cls(valid=bits(value, 0, 1),
                   signature=bits(value, 1, 20),
                   program=bits(value, 21, 9),
                   packets=bits(value, 30, 24),
                   bytes=bits(value, 54, 32),
                   timestamp=bits(value, 86, 24),
                   state=bits(value, 110, 18))


def context_hit(context, signature):
    return context.valid == 1 and context.signature == signature


def context_update(context, signature, length, timestamp):
    if context_hit(context, signature):
        return Context(1, signature, context.program,
                       (context.packets + 1) & 0xFFFFFF,
                       (context.bytes + length) & 0xFFFFFFFF,
                       timestamp, context.state)
    return Context(1, signature, 0, 1, length, timestamp, 0)


def context_merge(dispatched, written, evict):
    return Context(dispatched.valid & (0 if evict else 1), dispatched.signature, written.program,
                   dispatched.packets, dispatched.bytes, dispatched.timestamp, written.state)


# Words at the ports

def make_descriptor(kind, key, reference, length=0, timestamp=0, metadata=0):
    return (kind | key << 2 | reference << 322 | length << 346
            | timestamp << 360 | metadata << 384)


def make_command(opcode, engine, argument, entry=0):
    return opcode | engine << 4 | argument << 8 | entry << 64


def make_tailcall(context, flow, reference, program, reserved=0):
    return context | flow << 128 | reference << 140 | program << 164 | reserved << 173


def make_writeback(context, flow, operation):
    return context | flow << 128 | operation << 140


def make_dispatch(kind, engine, flow, reference, program, code, context):
    return (kind | engine << 2 | flow << 6 | reference << 18 | program << 42
            | code << 51 | context << 72)


def entry_code(entry):
    return bits(entry, 0, 21)


def entry_mask(entry):
    return bits(entry, 21, 16)


def counter_exists(number):
    return 0 <= number <= 7 or (16 <= number < 48 and (number - 16) % 8 <= 5)


@dataclass
class Dispatch:
    """A dispatch word with the engine field left for the engine choice."""
    kind: int
    flow: int
    reference: int
    program: int
    code: int
    context: int
    engines: int
    engine: int = 0

    def word(self, engine=None):
        return make_dispatch(self.kind, self.engine if engine is None else engine, self.flow,
                             self.reference, self.program, self.code, self.context)


@dataclass
class Packet:
    reference: int
    flow: int
    lane: int
    signature: int
    length: int
    timestamp: int


@dataclass
class Chain:
    dispatched: Context
    parked: deque = field(default_factory=deque)


class BiancaDispModel:
    """The block between reset and the end of a run."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.banks = [Context() for _ in range(FLOWS)]
        self.chains = {}
        self.table = [RESET_ENTRY] * TABLE_ENTRIES
        self.credits = [ENGINE_CREDITS] * ENGINES
        self.counters = [0] * 48
        self.dispatches = []

    # Counters

    def count(self, number, amount=1):
        self.counters[number] = (self.counters[number] + amount) & 0xFFFFFFFF

    def shard_count(self, shard, field_index):
        self.count(16 + 8 * shard + field_index)

    # Dispatch

    def dispatch(self, lane, kind, flow, reference, program, context):
        entry = self.table[program]
        word = Dispatch(kind, flow, reference, program, entry_code(entry), context, entry_mask(entry))
        self.count(4 + lane)
        self.dispatches.append(word)
        return word

    def issue(self, packet, lane):
        """Updates the flow's context from its bank and dispatches the packet."""
        shard = packet.flow % 4
        bank = self.banks[packet.flow]
        if not context_hit(bank, packet.signature):
            self.shard_count(shard, 1)
        updated = context_update(bank, packet.signature, packet.length, packet.timestamp)
        chain = self.chains.get(packet.flow)
        if chain is None:
            self.chains[packet.flow] = Chain(updated)
        else:
            chain.dispatched = updated
        return self.dispatch(lane, WORD_PACKET, packet.flow, packet.reference, updated.program,
                             updated.pack())

    # Links

    def descriptor(self, lane, word):
        """A descriptor accepted on ing{lane}: a dispatch, a response or None."""
        kind = bits(word, 0, 2)
        key = bits(word, 2, 320)
        reference = bits(word, 322, 24)
        if kind == KIND_PACKET:
            self.count(lane)
            hashed = flow_hash(key)
            packet = Packet(reference, hashed.flow, lane, hashed.signature,
                            bits(word, 346, 14), bits(word, 360, 24))
            self.shard_count(hashed.shard, 0)
            chain = self.chains.get(packet.flow)
            if chain is not None:
                chain.parked.append(packet)
                self.shard_count(hashed.shard, 2)
                return None
            return self.issue(packet, lane)
        if kind == KIND_CONFIG and lane == 0:
            self.count(2)
            return self.command(key, reference)
        self.count(3)
        return None

    def command(self, key, reference):
        opcode = bits(key, 0, 4)
        engine = bits(key, 4, 4)
        argument = bits(key, 8, 12)
        entry = bits(key, 64, 64)
        index = bits(argument, 0, 9)
        flow = 0
        program = 0
        status = STATUS_UNKNOWN
        data = 0
        if opcode == OP_TABLE_WRITE:
            program = index
            if entry_mask(entry) == 0:
                status = STATUS_REFUSED
            else:
                self.table[index] = entry
                status = STATUS_DONE
                data = entry
        elif opcode == OP_TABLE_READ:
            program = index
            status = STATUS_DONE
            data = self.table[index]
        elif opcode == OP_COUNTER_READ:
            number = bits(argument, 0, 8)
            if counter_exists(number):
                status = STATUS_DONE
                data = self.counters[number]
        elif opcode == OP_CONTEXT_READ:
            flow = argument
            status = STATUS_DONE
            data = self.banks[flow].pack()
        self.count(4)
        return make_dispatch(WORD_RESPONSE, engine, flow, reference, program, status, data)

    def tail_call(self, lane, word):
        self.count(6)
        return self.dispatch(lane, WORD_TAILCALL, bits(word, 128, 12), bits(word, 140, 24),
                             bits(word, 164, 9), bits(word, 0, 128))

    def write_back(self, word, lane=0):
        """A write-back accepted: the released packet's dispatch, or None."""
        self.count(7)
        flow = bits(word, 128, 12)
        shard = flow % 4
        chain = self.chains.get(flow)
        if chain is None:
            self.shard_count(shard, 5)
            return None
        self.shard_count(shard, 4)
        merged = context_merge(chain.dispatched, Context.unpack(bits(word, 0, 128)), bits(word, 140, 1))
        self.banks[flow] = merged
        if not chain.parked:
            del self.chains[flow]
            return None
        packet = chain.parked.popleft()
        self.shard_count(shard, 3)
        return self.issue(packet, lane)


# Self-test

def self_test():
    failures = []
    checks = []

    def expect(condition, message):
        checks.append(message)
        if not condition:
            failures.append(message)

    zero = flow_hash(0)
    expect(zero.crc == 0xE9EC3DB1, "CRC of the zero key")
    expect((zero.shard, zero.index, zero.signature) == (1, 876, 0xE9EC3), "fields of the zero key")
    counting = int.from_bytes(bytes(range(40)), "little")
    hashed = flow_hash(counting)
    expect(hashed.crc == 0x0DA62E3C, "CRC of the counting key")
    expect((hashed.shard, hashed.index, hashed.signature) == (0, 911, 0x0DA62), "fields of the counting key")
    for key in (1, 1 << 319, (1 << 320) - 1, 0x1234567890ABCDEF << 100):
        expect(crc32_key(key) == crc32_bitwise(key), f"bitwise CRC of {key:x}")

    context = Context(1, 0xABCDE, 17, 5, 1000, 77, 0x2AAAA)
    expect(Context.unpack(context.pack()) == context, "context packing")

    model = BiancaDispModel()
    key = 0x5A5A
    flow = flow_hash(key)

    # Install, park, merge and release with the merged context
    first = model.descriptor(0, make_descriptor(KIND_PACKET, key, 1, 100, 10))
    expect(first is not None and first.kind == WORD_PACKET, "first packet dispatched")
    installed = Context.unpack(first.context)
    expect((installed.valid, installed.packets, installed.bytes, installed.program) == (1, 1, 100, 0),
           "install on a miss")
    expect(model.descriptor(0, make_descriptor(KIND_PACKET, key, 2, 50, 20)) is None, "second packet parked")
    released = model.write_back(make_writeback(Context(program=9, state=0x155).pack(), flow.flow, 0))
    expect(released is not None and released.reference == 2, "write-back releases the parked packet")
    updated = Context.unpack(released.context)
    expect((updated.packets, updated.bytes, updated.program, updated.state, updated.timestamp)
           == (2, 150, 9, 0x155, 20), "released packet reads the merged context")
    expect(released.program == 9, "released packet uses the merged program index")

    # Merge and evict: the next packet installs again
    expect(model.write_back(make_writeback(Context(program=3).pack(), flow.flow, 1)) is None,
           "last write-back frees the chain")
    expect(model.banks[flow.flow].valid == 0, "evict clears the valid bit")
    again = model.descriptor(1, make_descriptor(KIND_PACKET, key, 3, 60, 30))
    expect(Context.unpack(again.context).packets == 1, "miss after evict")
    model.write_back(make_writeback(0, flow.flow, 0))
    expect(model.write_back(make_writeback(0, flow.flow, 0)) is None, "write-back with no entry")
    expect(model.counters[16 + 8 * flow.shard + 5] == 1, "dropped write-back counted")

    # Configuration
    refused = model.descriptor(0, make_descriptor(KIND_CONFIG, make_command(OP_TABLE_WRITE, 3, 5, 0x1234), 9))
    expect(bits(refused, 51, 21) == STATUS_REFUSED and bits(refused, 72, 128) == 0, "empty mask refused")
    read = model.descriptor(0, make_descriptor(KIND_CONFIG, make_command(OP_TABLE_READ, 4, 5), 10))
    expect(bits(read, 72, 64) == RESET_ENTRY and bits(read, 42, 9) == 5, "table read of a reset entry")
    entry = (0x7 << 37) | (0x0010 << 21) | 0x1ABCD
    model.descriptor(0, make_descriptor(KIND_CONFIG, make_command(OP_TABLE_WRITE, 2, 0, entry), 11))
    packet = model.descriptor(0, make_descriptor(KIND_PACKET, 0x777, 12, 64, 40))
    expect(packet.code == 0x1ABCD and packet.engines == 0x0010, "packet after a table write uses it")
    counter = model.descriptor(0, make_descriptor(KIND_CONFIG, make_command(OP_COUNTER_READ, 1, 2), 13))
    expect(bits(counter, 72, 32) == 4, "counter 2 includes the command being read")
    unknown = model.descriptor(0, make_descriptor(KIND_CONFIG, make_command(OP_COUNTER_READ, 1, 9), 14))
    expect(bits(unknown, 51, 21) == STATUS_UNKNOWN, "counter 9 does not exist")
    model.descriptor(1, make_descriptor(KIND_CONFIG, 0, 15))
    model.descriptor(0, make_descriptor(3, 0, 16))
    expect(model.counters[3] == 2, "dropped descriptors counted")

    call = model.tail_call(1, make_tailcall(0xFEED, 0x123, 0x456, 0))
    expect(call.kind == WORD_TAILCALL and call.code == 0x1ABCD and call.context == 0xFEED,
           "tail-call dispatched as received")

    for message in failures:
        print(f"FAIL {message}")
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--key", help="print the hash fields of a key given in hex")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.key:
        hashed = flow_hash(int(arguments.key, 16))
        print(f"crc {hashed.crc:08x} shard {hashed.shard} index {hashed.index} "
              f"bank {hashed.bank} row {hashed.row} signature {hashed.signature:05x} flow {hashed.flow:03x}")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
