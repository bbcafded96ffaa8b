#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kagu_rau_ref.py  Reference model of requests, events and registers
# -----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
LINE_BITS = 40

# ============================================================================
# Link formats
# ============================================================================

OP_AND = 0
OP_OR = 1
OP_XOR = 2
OP_TAS = 3

STATUS_OKAY = 0
STATUS_WINDOW_ERROR = 1


@dataclass(frozen=True)
class Request:
    opcode: int
    identifier: int
    word_address: int
    operand: int
    mask: int

    @classmethod
    def decode(cls, data: int) -> "Request":
        return cls(
            opcode=data & 0x3,
            identifier=(data >> 2) & 0xFFFF,
            word_address=(data >> 18) & ((1 << 43) - 1),
            operand=(data >> 64) & MASK64,
            mask=(data >> 128) & MASK64,
        )

    def encode(self) -> int:
        return (
            (self.opcode & 0x3)
            | (self.identifier & 0xFFFF) << 2
            | (self.word_address & ((1 << 43) - 1)) << 18
            | (self.operand & MASK64) << 64
            | (self.mask & MASK64) << 128
        )

    @property
    def line_address(self) -> int:
        return self.word_address >> 3


@dataclass(frozen=True)
class Response:
    old_word: int
    identifier: int
    status: int

    def encode(self) -> int:
        return self.old_word | self.identifier << 64 | self.status << 80


@dataclass(frozen=True)
class Event:
    bits: int
    word_address: int

    def encode(self) -> int:
        return self.bits | self.word_address << 64


def new_word(opcode: int, old: int, operand: int, mask: int) -> int:
    keep = old & ~mask & MASK64
    if opcode == OP_AND:
        return keep | (old & operand & mask)
    if opcode == OP_OR:
        return keep | ((old | operand) & mask)
    if opcode == OP_XOR:
        return keep | ((old ^ operand) & mask)
    return old | mask


# ============================================================================
# Registers
# ============================================================================

REG_ID = 0x000
REG_STATUS = 0x004
REG_WINDOW_BASE_LO = 0x010
REG_WINDOW_BASE_HI = 0x014
REG_WINDOW_LIMIT_LO = 0x018
REG_WINDOW_LIMIT_HI = 0x01C
REG_EVENT_AGE = 0x020
REG_COUNTER_CLEAR = 0x030

COUNTERS = {
    0x040: "requests",
    0x044: "hits",
    0x048: "misses",
    0x04C: "window_errors",
    0x050: "events",
    0x054: "writebacks",
    0x058: "stray_fills",
    0x05C: "excess_credits",
}

ID_VALUE = 0x4B520002

# Counters whose counts set STATUS.FABRIC_ERROR
FABRIC_COUNTERS = ("stray_fills", "excess_credits")

# Writable bits of each RW register and its reset value
RW_REGISTERS = {
    REG_WINDOW_BASE_LO: (0xFFFFFFFF, 0x00000000),
    REG_WINDOW_BASE_HI: (0x000000FF, 0x00000000),
    REG_WINDOW_LIMIT_LO: (0xFFFFFFFF, 0xFFFFFFFF),
    REG_WINDOW_LIMIT_HI: (0x000000FF, 0x000000FF),
    REG_EVENT_AGE: (0x0000FFFF, 0x00000100),
}

RESP_OKAY = 0
RESP_SLVERR = 2


def strobe_mask(strobes: int) -> int:
    mask = 0
    for byte in range(4):
        if strobes >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


# ============================================================================
# Unit
# ============================================================================

@dataclass
class KaguRau:
    """Architectural state: host memory per word, registers and counters.

    Cache contents are not visible, so every accepted operation acts on the
    host memory image in arrival order. The unit is idle between calls.
    """

    memory: dict = field(default_factory=dict)
    registers: dict = field(default_factory=dict)
    counters: dict = field(default_factory=dict)
    set_bits: dict = field(default_factory=dict)
    fabric_error: bool = False

    def __post_init__(self) -> None:
        self.core_reset()

    def core_reset(self) -> None:
        self.registers = {address: reset for address, (_, reset) in RW_REGISTERS.items()}
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.set_bits = {}
        self.fabric_error = False

    def csr_reset(self) -> None:
        """A register reset alone keeps registers, counters and the flag."""

    def count(self, name: str, amount: int = 1) -> None:
        self.counters[name] = (self.counters[name] + amount) & MASK32
        if amount and name in FABRIC_COUNTERS:
            self.fabric_error = True

    # Window
    def window(self) -> tuple:
        base = self.registers[REG_WINDOW_BASE_HI] << 32 | self.registers[REG_WINDOW_BASE_LO]
        limit = self.registers[REG_WINDOW_LIMIT_HI] << 32 | self.registers[REG_WINDOW_LIMIT_LO]
        return base, limit

    def inside(self, request: Request) -> bool:
        base, limit = self.window()
        return base <= request.line_address <= limit

    # Operation
    def execute(self, request: Request) -> Response:
        self.count("requests")
        if not self.inside(request):
            self.count("window_errors")
            return Response(0, request.identifier, STATUS_WINDOW_ERROR)

        old = self.memory.get(request.word_address, 0)
        new = new_word(request.opcode, old, request.operand, request.mask)
        self.memory[request.word_address] = new
        newly = new & ~old & MASK64
        if newly:
            address = request.word_address
            self.set_bits[address] = self.set_bits.get(address, 0) | newly
        return Response(old, request.identifier, STATUS_OKAY)

    # Register access
    def read(self, address: int) -> tuple:
        if address == REG_ID:
            return ID_VALUE, RESP_OKAY
        if address == REG_STATUS:
            return 0x3 | int(self.fabric_error) << 2, RESP_OKAY
        if address in RW_REGISTERS:
            return self.registers[address], RESP_OKAY
        if address == REG_COUNTER_CLEAR:
            return 0, RESP_OKAY
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], RESP_OKAY
        return 0, RESP_SLVERR

    def write(self, address: int, data: int, strobes: int = 0xF) -> int:
        if address in RW_REGISTERS:
            writable, _ = RW_REGISTERS[address]
            bytes_written = strobe_mask(strobes)
            value = self.registers[address]
            value = (value & ~bytes_written) | (data & bytes_written)
            self.registers[address] = value & writable
            return RESP_OKAY
        if address == REG_COUNTER_CLEAR:
            if strobes & 1 and data & 1:
                self.counters = {name: 0 for name in COUNTERS.values()}
                self.fabric_error = False
            return RESP_OKAY
        if address in (REG_ID, REG_STATUS) or address in COUNTERS:
            return RESP_OKAY
        return RESP_SLVERR


# ============================================================================
# Event stream
# ============================================================================

def check_events(expected: dict, events: list) -> list:
    """Per word, the OR of the reported bits must equal the OR of the newly
    set bits, and every event must be nonzero and inside that set.
    Returns the list of faults found."""
    faults = []
    seen = {}
    for event in events:
        if event.bits == 0:
            faults.append(f"zero event for word {event.word_address:#x}")
        allowed = expected.get(event.word_address, 0)
        if event.bits & ~allowed:
            faults.append(f"bits {event.bits & ~allowed:#x} never newly set at {event.word_address:#x}")
        seen[event.word_address] = seen.get(event.word_address, 0) | event.bits
    for address, bits in expected.items():
        if seen.get(address, 0) != bits:
            faults.append(f"word {address:#x} reported {seen.get(address, 0):#x}, expected {bits:#x}")
    return faults


# ============================================================================
# Response order
# ============================================================================

def check_line_order(accepted: list, answered: list) -> list:
    """Responses to requests on one line, window errors included, must leave
    in acceptance order. Responses to different lines may leave in any order.
    accepted holds the requests in acceptance order and answered the indexes
    into it in the order the responses left. Returns the list of faults found."""
    faults = []
    waiting = {}
    for index, request in enumerate(accepted):
        waiting.setdefault(request.line_address, []).append(index)
    for index in answered:
        line = accepted[index].line_address
        if waiting[line][0] != index:
            faults.append(f"request {index} on line {line:#x} answered before request {waiting[line][0]}")
            waiting[line].remove(index)
        else:
            waiting[line].pop(0)
    return faults


# ============================================================================
# Self-test
# ============================================================================

def self_test() -> list:
    faults = []

    def expect(name: str, got, want) -> None:
        if got != want:
            faults.append(f"{name}: got {got!r}, expected {want!r}")

    # Decode and encode
    request = Request(OP_XOR, 0xBEEF, 0x123456789AB, 0xF0F0, 0xFF00)
    expect("decode round trip", Request.decode(request.encode()), request)
    expect("line address", request.line_address, 0x123456789AB >> 3)
    expect("response layout", Response(5, 0x1234, 1).encode(), 5 | 0x1234 << 64 | 1 << 80)

    # Operations under mask
    old = 0x00FF_00FF_00FF_00FF
    expect("AND", new_word(OP_AND, old, 0x0F0F_0F0F_0F0F_0F0F, 0xFFFF_0000_0000_FFFF), 0x000F_00FF_00FF_000F)
    expect("OR", new_word(OP_OR, old, 0xF000_0000_0000_F000, 0xFFFF_0000_0000_0FFF), 0xF0FF_00FF_00FF_00FF)
    expect("XOR", new_word(OP_XOR, old, MASK64, 0x0000_0000_0000_FFFF), 0x00FF_00FF_00FF_FF00)
    expect("TAS ignores operand", new_word(OP_TAS, old, 0x1234, 0x100), old | 0x100)
    expect("mask zero keeps word", new_word(OP_XOR, old, MASK64, 0), old)

    # Memory, order and events on one word
    unit = KaguRau()
    address = 0x40
    first = unit.execute(Request(OP_OR, 1, address, 0b0110, MASK64))
    second = unit.execute(Request(OP_XOR, 2, address, 0b0011, MASK64))
    third = unit.execute(Request(OP_TAS, 3, address, 0, 0b1000))
    expect("first old word", first, Response(0, 1, STATUS_OKAY))
    expect("second old word", second, Response(0b0110, 2, STATUS_OKAY))
    expect("third old word", third, Response(0b0101, 3, STATUS_OKAY))
    expect("newly set bits", unit.set_bits, {address: 0b1111})
    expect("good event stream", check_events(unit.set_bits, [Event(0b0110, address), Event(0b1001, address)]), [])
    expect("lost event found", len(check_events(unit.set_bits, [Event(0b0110, address)])), 1)
    expect("zero event found", len(check_events({}, [Event(0, address)])), 1)

    # Window, status and counters
    unit.write(REG_WINDOW_BASE_LO, 0x10)
    unit.write(REG_WINDOW_LIMIT_HI, 0)
    unit.write(REG_WINDOW_LIMIT_LO, 0x20)
    outside = unit.execute(Request(OP_OR, 7, 0x21 << 3, 1, 1))
    inside = unit.execute(Request(OP_OR, 8, (0x20 << 3) | 7, 1, 1))
    expect("outside window", outside, Response(0, 7, STATUS_WINDOW_ERROR))
    expect("inside window", inside.status, STATUS_OKAY)
    expect("window error counter", unit.read(0x04C), (1, RESP_OKAY))
    expect("request counter", unit.read(0x040), (5, RESP_OKAY))

    # Order of one line, window errors included
    parked = Request(OP_OR, 9, 0x100, 1, 1)
    window_error = Request(OP_OR, 10, 0x101, 1, 1)
    other_line = Request(OP_OR, 11, 0x200, 1, 1)
    accepted = [parked, window_error, other_line]
    expect("hit overtakes a miss of another line", check_line_order(accepted, [2, 0, 1]), [])
    expect("window error ahead of its line found", len(check_line_order(accepted, [1, 0, 2])), 1)

    # Register file
    fresh = KaguRau()
    expect("ID", fresh.read(REG_ID), (0x4B520002, RESP_OKAY))
    expect("limit high reset", fresh.read(REG_WINDOW_LIMIT_HI), (0xFF, RESP_OKAY))
    expect("event age reset", fresh.read(REG_EVENT_AGE), (0x100, RESP_OKAY))
    expect("strobed write", fresh.write(REG_EVENT_AGE, 0xFFFF_ABCD, 0b0001), RESP_OKAY)
    expect("strobed value", fresh.read(REG_EVENT_AGE), (0x01CD, RESP_OKAY))
    expect("unused bits read zero", (fresh.write(REG_WINDOW_BASE_HI, MASK32), fresh.read(REG_WINDOW_BASE_HI)), (RESP_OKAY, (0xFF, RESP_OKAY)))
    expect("write to RO ignored", (fresh.write(REG_ID, 0), fresh.read(REG_ID)[0]), (RESP_OKAY, 0x4B520002))
    expect("unmapped read", fresh.read(0x100), (0, RESP_SLVERR))
    expect("unmapped write", fresh.write(0x0FC, 1), RESP_SLVERR)
    expect("clear reads zero", fresh.read(REG_COUNTER_CLEAR), (0, RESP_OKAY))
    unit.write(REG_COUNTER_CLEAR, 1)
    expect("counters cleared", unit.read(0x040), (0, RESP_OKAY))
    unit.counters["events"] = MASK32
    unit.count("events")
    expect("counter wraps", unit.read(0x050), (0, RESP_OKAY))
    # Fabric error flag
    expect("flag clear at reset", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
    fresh.count("events")
    expect("other counts leave the flag", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
    fresh.count("stray_fills")
    expect("stray fill sets the flag", fresh.read(REG_STATUS), (0x7, RESP_OKAY))
    fresh.csr_reset()
    expect("register reset keeps the flag", fresh.read(REG_STATUS), (0x7, RESP_OKAY))
    fresh.write(REG_COUNTER_CLEAR, 1)
    expect("clear drops the flag", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
    fresh.write(REG_COUNTER_CLEAR, 1)
    fresh.count("excess_credits", 2)
    expect("count after a clear sets it", fresh.read(REG_STATUS), (0x7, RESP_OKAY))
    fresh.core_reset()
    expect("core reset clears the flag", fresh.read(REG_STATUS), (0x3, RESP_OKAY))
    unit.core_reset()
    expect("core reset restores window", unit.window(), (0, (1 << LINE_BITS) - 1))

    return faults


def main() -> int:
    parser = argparse.ArgumentParser(description="Kagu-RAU reference model")
    parser.add_argument("--self-test", action="store_true", help="run the self-test")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2

    faults = self_test()
    for fault in faults:
        print(f"FAIL {fault}")
    print("self-test " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
