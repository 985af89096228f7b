# ===========================================================================
# mbist.py -- memory self-test sequence, results and registers
# ===========================================================================

from dataclasses import dataclass, field

KEY = 0x4D420001
WORDS = 1024
WORD_MASK = (1 << 64) - 1
BIT_MASK = 0xAAAAAAAAAAAAAAAA
MACROS = ("line bank 0", "line bank 1", "line bank 2", "line bank 3", "DEM bank 0", "DEM bank 1")

# Ready outputs low from the cycle after an accepted start to the end
TEST_CYCLES = 22535

STATUS_BUSY = 0x1
STATUS_DONE = 0x2
STATUS_REFUSED = 0x4
FAIL_SHIFT = 8
FAIL_VALID = 1 << 31

# ---------------------------------------------------------------------------
# March elements
# ---------------------------------------------------------------------------

SOLID = "solid"
CHECKERBOARD = "checkerboard"
UP = 1
DOWN = -1

# Background, direction and operations of elements 0 to 12. "w0" writes the
# background, "w1" its inverse, "r0" and "r1" read them, and "wm" and "rm"
# are the masked write and its read.
ELEMENTS = (
    (SOLID, UP, ("w0",)),
    (SOLID, UP, ("r0", "w1")),
    (SOLID, UP, ("r1", "w0")),
    (SOLID, DOWN, ("r0", "w1")),
    (SOLID, DOWN, ("r1", "w0")),
    (SOLID, UP, ("r0",)),
    (CHECKERBOARD, UP, ("w0",)),
    (CHECKERBOARD, UP, ("r0", "w1")),
    (CHECKERBOARD, UP, ("r1", "w0")),
    (CHECKERBOARD, DOWN, ("r0", "w1")),
    (CHECKERBOARD, DOWN, ("r1", "w0")),
    (CHECKERBOARD, UP, ("r0",)),
    (CHECKERBOARD, UP, ("wm", "rm")),
)


def background(kind, address):
    """Bit i of the word at address is 0 (solid) or (i + a[0] + a[1]) mod 2."""
    if kind == SOLID:
        return 0
    parity = (address & 1) ^ ((address >> 1) & 1)
    return 0x5555555555555555 if parity else BIT_MASK


@dataclass(frozen=True)
class Access:
    index: int
    element: int
    address: int
    write: bool
    data: int
    mask: int = WORD_MASK


def accesses():
    """Every access of one test in order, with the data written or expected."""
    index = 0
    for element, (kind, direction, operations) in enumerate(ELEMENTS):
        addresses = range(WORDS) if direction == UP else range(WORDS - 1, -1, -1)
        for address in addresses:
            word = background(kind, address)
            for operation in operations:
                if operation == "w0":
                    access = Access(index, element, address, True, word)
                elif operation == "w1":
                    access = Access(index, element, address, True, word ^ WORD_MASK)
                elif operation == "wm":
                    access = Access(index, element, address, True, word ^ WORD_MASK, BIT_MASK)
                elif operation == "r0":
                    access = Access(index, element, address, False, word)
                elif operation == "r1":
                    access = Access(index, element, address, False, word ^ WORD_MASK)
                else:
                    access = Access(index, element, address, False, word ^ BIT_MASK)
                yield access
                index += 1


ACCESS_COUNT = sum(1 for _ in accesses())

# ---------------------------------------------------------------------------
# Macro under test
# ---------------------------------------------------------------------------


@dataclass
class Macro:
    """One SRAM as the test sees it through its BIST port.

    held is the read data that the macro keeps while it is not read.
    disabled_from gives the first access index at which test_mode holds the
    macro disabled (None: never), and faults maps (address, bit) to a stuck
    value. ignore_mask makes every write a full write.
    """
    held: int = 0
    disabled_from: int = None
    faults: dict = field(default_factory=dict)
    ignore_mask: bool = False
    cells: dict = field(default_factory=dict)

    def stuck(self, address, word):
        for (fault_address, bit), value in self.faults.items():
            if fault_address == address:
                word = word | (1 << bit) if value else word & ~(1 << bit)
        return word

    def access(self, access):
        if self.disabled_from is not None and access.index >= self.disabled_from:
            return None if access.write else self.held
        if access.write:
            mask = WORD_MASK if self.ignore_mask else access.mask
            old = self.cells.get(access.address, 0)
            self.cells[access.address] = self.stuck(access.address, (old & ~mask) | (access.data & mask))
            return None
        self.held = self.stuck(access.address, self.cells.get(access.address, 0))
        return self.held


@dataclass(frozen=True)
class FirstFailure:
    macro: int
    element: int
    address: int

    def register(self):
        return FAIL_VALID | self.macro << 24 | self.element << 16 | self.address


@dataclass(frozen=True)
class TestResult:
    fail_bits: int
    first: FirstFailure = None

    def fail_register(self):
        return self.first.register() if self.first else 0


def run_test(macros):
    """Fail bits and first failure of one test over the six macros."""
    if len(macros) != len(MACROS):
        raise ValueError("a test runs on all six macros")
    fail_bits = 0
    first = None
    for access in accesses():
        for number, macro in enumerate(macros):
            data = macro.access(access)
            if access.write or data == access.data:
                continue
            fail_bits |= 1 << number
            if first is None:
                first = FirstFailure(number, access.element, access.address)
    return TestResult(fail_bits, first)


def fault_free():
    return run_test([Macro() for _ in MACROS])


def held_outputs(values):
    """A test with test_mode high throughout, each macro keeping its read data."""
    return run_test([Macro(held=value, disabled_from=0) for value in values])


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------


@dataclass
class MemoryTestRegisters:
    """MBIST_STATUS and MBIST_FAIL as a register program sees them."""
    busy: bool = False
    done: bool = False
    refused: bool = False
    result: TestResult = TestResult(0)

    def reset(self):
        self.busy = False
        self.done = False
        self.refused = False
        self.result = TestResult(0)

    def write(self, value, word_moved):
        """A write to MBIST_CONTROL: True when it starts a test."""
        if value != KEY:
            return False
        if self.busy or word_moved:
            self.refused = True
            return False
        self.busy = True
        self.done = False
        self.result = TestResult(0)
        return True

    def complete(self, result):
        if not self.busy:
            raise ValueError("no test is running")
        self.busy = False
        self.done = True
        self.result = result

    def status(self):
        return (int(self.busy) * STATUS_BUSY | int(self.done) * STATUS_DONE
                | int(self.refused) * STATUS_REFUSED | self.result.fail_bits << FAIL_SHIFT)

    def fail(self):
        return 0 if self.busy else self.result.fail_register()

    def registers(self):
        """Expected (value, mask) of 0x44 to 0x46."""
        return {0x44: (0, 0xFFFFFFFF), 0x45: (self.status(), 0xFFFFFFFF), 0x46: (self.fail(), 0xFFFFFFFF)}
