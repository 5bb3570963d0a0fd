# Engine reference model

from dataclasses import dataclass, field

# Array and model sizes
TILES = 12
PORTS = 2 * TILES
STATES = 6
TERMS = 10
ROWS = 8
COEFS = ROWS * TERMS
STEPS = 32
WINDOW_WORDS = TILES * STEPS
BUFFER_WORDS = 2 * WINDOW_WORDS
START_STATE_WORDS = TILES * STATES // 2
START_WORDS = START_STATE_WORDS + TILES

# Number formats
VALUE_BITS = 27
VALUE_FRACTION_BITS = 20
COEF_BITS = 18
COEF_FRACTION_BITS = 16
ACC_BITS = 48
ROUND_SHIFT = 16
VALUE_MIN = -(1 << (VALUE_BITS - 1))
VALUE_MAX = (1 << (VALUE_BITS - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
CHANGE_MAX = (1 << VALUE_BITS) - 1
VALUE_MASK = (1 << VALUE_BITS) - 1
COEF_MASK = (1 << COEF_BITS) - 1

# Registers (byte addresses)
ADDR_BITS = 14
ADDR_CTRL = 0x0000
ADDR_STATUS = 0x0004
ADDR_FLAGS = 0x0008
ADDR_LIMIT = 0x000C
ADDR_WINDOWS = 0x0010
ADDR_ITER_CYCLES = 0x0014
ADDR_STEP_CYCLES = 0x0018
ADDR_UNCONVERGED = 0x001C
ADDR_COUPLING = 0x0400
ADDR_THRESHOLD = 0x0500
ADDR_START = 0x0800
ADDR_COEF = 0x2000
COEF_TILE_STRIDE = 0x200

CTRL_START = 1 << 0
CTRL_STOP = 1 << 1
STATUS_RUNNING = 1 << 0
STATUS_STOP_PENDING = 1 << 1
STATUS_WAITING = 1 << 2
STATUS_RESULTS = 1 << 3
FLAG_SATURATED = 1 << 0
FLAG_NOT_CONVERGED = 1 << 1

UNCONVERGED_MASK = (1 << PORTS) - 1

# Releases 1.0 and 1.1 have no UNCONVERGED register
RELEASE = (1, 2)
UNCONVERGED_RELEASE = (1, 2)

LIMIT_RESET = 16
COUPLING_SOURCE_MASK = 0x1F
COUPLING_ENABLE = 1 << 5


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def value_from_real(number):
    scaled = round(number * (1 << VALUE_FRACTION_BITS))
    if not VALUE_MIN <= scaled <= VALUE_MAX:
        raise ValueError(f"{number} is outside the value range")
    return scaled


def value_to_real(value):
    return value / (1 << VALUE_FRACTION_BITS)


def coef_from_real(number):
    scaled = round(number * (1 << COEF_FRACTION_BITS))
    if not COEF_MIN <= scaled <= COEF_MAX:
        raise ValueError(f"{number} is outside the coefficient range")
    return scaled


def pack_word(first, second):
    return (first & VALUE_MASK) | ((second & VALUE_MASK) << 32)


def unpack_word(word):
    return to_signed(word, VALUE_BITS), to_signed(word >> 32, VALUE_BITS)


def round_shift(total):
    # Python's shift floors, so the remainder is never negative
    quotient = total >> ROUND_SHIFT
    remainder = total & ((1 << ROUND_SHIFT) - 1)
    half = 1 << (ROUND_SHIFT - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    if value > VALUE_MAX:
        return VALUE_MAX, True
    if value < VALUE_MIN:
        return VALUE_MIN, True
    return value, False


def row_result(coefs, operands):
    total = sum(coef * operand for coef, operand in zip(coefs, operands))
    assert -(1 << (ACC_BITS - 1)) <= total < (1 << (ACC_BITS - 1))
    return saturate(round_shift(total))


def change(new, old):
    return min(abs(new - old), CHANGE_MAX)


def header_word(window, iterations, not_converged, saturated):
    return (
        (window & 0xFFFFFFFF)
        | ((iterations & 0xFFFF) << 32)
        | (int(not_converged) << 48)
        | (int(saturated) << 49)
    )


def split_header(word):
    return {
        "window": word & 0xFFFFFFFF,
        "iterations": (word >> 32) & 0xFFFF,
        "not_converged": bool((word >> 48) & 1),
        "saturated": bool((word >> 49) & 1),
    }


def start_words_from(states, held):
    words = []
    for tile in range(TILES):
        for pair in range(STATES // 2):
            words.append(pack_word(states[tile][2 * pair], states[tile][2 * pair + 1]))
    for tile in range(TILES):
        words.append(pack_word(held[2 * tile], held[2 * tile + 1]))
    return words


def states_and_held_from(words):
    states = []
    for tile in range(TILES):
        values = []
        for pair in range(STATES // 2):
            values.extend(unpack_word(words[3 * tile + pair]))
        states.append(values)
    held = []
    for tile in range(TILES):
        held.extend(unpack_word(words[START_STATE_WORDS + tile]))
    return states, held


def source_word_index(step, tile):
    return step * TILES + tile


def coupling_address(port):
    return ADDR_COUPLING + 4 * port


def threshold_address(port):
    return ADDR_THRESHOLD + 4 * port


def start_address(word, high):
    return ADDR_START + 8 * word + (4 if high else 0)


def coef_address(tile, index):
    return ADDR_COEF + COEF_TILE_STRIDE * tile + 4 * index


def coupling_data(source, enable):
    return (source & COUPLING_SOURCE_MASK) | (COUPLING_ENABLE if enable else 0)


def coef_writes(coefficients):
    return [
        (coef_address(tile, index), coefficients[tile][index] & COEF_MASK)
        for tile in range(TILES)
        for index in range(COEFS)
    ]


def coupling_writes(coupling, ports=None):
    ports = range(PORTS) if ports is None else ports
    return [(coupling_address(q), coupling_data(*coupling[q])) for q in ports]


def threshold_writes(thresholds, ports=None):
    ports = range(PORTS) if ports is None else ports
    return [(threshold_address(p), thresholds[p] & VALUE_MASK) for p in ports]


def limit_writes(limit):
    return [(ADDR_LIMIT, limit & 0xFF)]


def start_writes(words, indices=None):
    indices = range(START_WORDS) if indices is None else indices
    writes = []
    for m in indices:
        writes.append((start_address(m, False), words[m] & 0xFFFFFFFF))
        writes.append((start_address(m, True), (words[m] >> 32) & 0xFFFFFFFF))
    return writes


@dataclass
class Config:
    coefficients: list = field(default_factory=lambda: [[0] * COEFS for _ in range(TILES)])
    coupling: list = field(default_factory=lambda: [(0, False)] * PORTS)
    thresholds: list = field(default_factory=lambda: [0] * PORTS)
    limit: int = LIMIT_RESET
    start: list = field(default_factory=lambda: [0] * START_WORDS)

    def apb_writes(self):
        return (
            coef_writes(self.coefficients)
            + coupling_writes(self.coupling)
            + threshold_writes(self.thresholds)
            + limit_writes(self.limit)
            + start_writes(self.start)
        )

    def changes_from(self, old):
        """APB writes that turn configuration old into this one."""
        writes = []
        for tile in range(TILES):
            for index in range(COEFS):
                if self.coefficients[tile][index] != old.coefficients[tile][index]:
                    writes.append((coef_address(tile, index), self.coefficients[tile][index] & COEF_MASK))
        ports = [q for q in range(PORTS) if coupling_data(*self.coupling[q]) != coupling_data(*old.coupling[q])]
        writes += coupling_writes(self.coupling, ports)
        ports = [p for p in range(PORTS) if self.thresholds[p] != old.thresholds[p]]
        writes += threshold_writes(self.thresholds, ports)
        if self.limit != old.limit:
            writes += limit_writes(self.limit)
        words = [m for m in range(START_WORDS) if self.start[m] != old.start[m]]
        writes += start_writes(self.start, words)
        return writes


@dataclass
class IterationRecord:
    saturated: bool
    changes: list
    exceeded: list
    outputs: list


@dataclass
class WindowRecord:
    window: int
    iterations: list
    not_converged: bool

    @property
    def committed(self):
        return self.iterations[-1]

    @property
    def header(self):
        return header_word(
            self.window, len(self.iterations), self.not_converged, self.committed.saturated
        )


class Engine:
    def __init__(self, release=RELEASE):
        self.release = tuple(release)
        # Kept across rst_n
        self.coef_memory = [[0] * COEFS for _ in range(TILES)]
        self.coupling_memory = [0] * PORTS
        self.threshold_memory = [0] * PORTS
        self.start_memory = [0] * START_WORDS
        self.start_staging = 0

        self.in_reset = False
        self.results = []
        self.trace = []
        self._reset_control()

    def _reset_control(self):
        self.limit = LIMIT_RESET
        self.flags = 0
        self.unconverged = 0
        self.windows = 0
        self.running = False
        self.stop_pending = False
        self.source_buffer = []
        self.results.clear()
        self.states = [[0] * STATES for _ in range(TILES)]
        self.held = [0] * PORTS
        self.active_coupling = [0] * PORTS
        self.active_thresholds = [0] * PORTS

    # Reset of the compute domain
    def set_rst_n(self, level):
        if not level:
            self._reset_control()
        self.in_reset = not level

    def reset(self):
        self.set_rst_n(0)
        self.set_rst_n(1)

    # APB
    def _decode(self, address):
        if not 0 <= address < (1 << ADDR_BITS):
            raise ValueError(f"address {address:#x} does not fit the APB port")
        if address & 3:
            return None
        fixed = {
            ADDR_CTRL: "CTRL",
            ADDR_STATUS: "STATUS",
            ADDR_FLAGS: "FLAGS",
            ADDR_LIMIT: "LIMIT",
            ADDR_WINDOWS: "WINDOWS",
            ADDR_ITER_CYCLES: "ITER_CYCLES",
            ADDR_STEP_CYCLES: "STEP_CYCLES",
        }
        if self.release >= UNCONVERGED_RELEASE:
            fixed[ADDR_UNCONVERGED] = "UNCONVERGED"
        if address in fixed:
            return fixed[address], None
        if ADDR_COUPLING <= address < ADDR_COUPLING + 4 * PORTS:
            return "COUPLING", (address - ADDR_COUPLING) // 4
        if ADDR_THRESHOLD <= address < ADDR_THRESHOLD + 4 * PORTS:
            return "THRESHOLD", (address - ADDR_THRESHOLD) // 4
        if ADDR_START <= address < ADDR_START + 8 * START_WORDS:
            offset = address - ADDR_START
            return "START", (offset // 8, bool(offset & 4))
        if ADDR_COEF <= address < ADDR_COEF + COEF_TILE_STRIDE * TILES:
            tile, offset = divmod(address - ADDR_COEF, COEF_TILE_STRIDE)
            if offset < 4 * COEFS:
                return "COEF", (tile, offset // 4)
        return None

    def apb_write(self, address, data):
        """Perform one write; returns False where the slave answers apb_pslverr."""
        if not 0 <= data < (1 << 32):
            raise ValueError("APB data is 32 bits")
        decoded = self._decode(address)
        if self.in_reset or decoded is None:
            return False
        name, index = decoded
        if name in ("STATUS", "WINDOWS", "ITER_CYCLES", "STEP_CYCLES"):
            return False
        if name in ("LIMIT", "COUPLING", "THRESHOLD", "START", "COEF") and self.running:
            return False

        if name == "CTRL":
            self._control(data)
        elif name == "FLAGS":
            self.flags &= ~data
        elif name == "UNCONVERGED":
            self.unconverged &= ~data
        elif name == "LIMIT":
            self.limit = data & 0xFF
        elif name == "COUPLING":
            self.coupling_memory[index] = data & (COUPLING_SOURCE_MASK | COUPLING_ENABLE)
        elif name == "THRESHOLD":
            self.threshold_memory[index] = data & VALUE_MASK
        elif name == "START":
            word, high = index
            if high:
                self.start_memory[word] = (data << 32) | self.start_staging
            else:
                self.start_staging = data
        elif name == "COEF":
            tile, coef = index
            self.coef_memory[tile][coef] = to_signed(data, COEF_BITS)
        return True

    def apb_read(self, address):
        """Perform one read; returns (data, ok). Cycle counters read as None."""
        decoded = self._decode(address)
        if self.in_reset or decoded is None:
            return 0, False
        name, index = decoded
        if name in ("COUPLING", "THRESHOLD", "START") and self.running:
            return 0, False

        if name == "STATUS":
            status = 0
            if self.running:
                status |= STATUS_RUNNING
                if len(self.source_buffer) < WINDOW_WORDS:
                    status |= STATUS_WAITING
            if self.stop_pending:
                status |= STATUS_STOP_PENDING
            if self.results:
                status |= STATUS_RESULTS
            return status, True
        if name == "FLAGS":
            return self.flags, True
        if name == "UNCONVERGED":
            return self.unconverged, True
        if name == "LIMIT":
            return self.limit, True
        if name == "WINDOWS":
            return self.windows & 0xFFFFFFFF, True
        if name in ("ITER_CYCLES", "STEP_CYCLES"):
            return None, True
        if name == "COUPLING":
            return self.coupling_memory[index], True
        if name == "THRESHOLD":
            return self.threshold_memory[index], True
        if name == "START":
            word, high = index
            shift = 32 if high else 0
            return (self.start_memory[word] >> shift) & 0xFFFFFFFF, True
        return 0, True

    def apply(self, writes):
        for address, data in writes:
            if not self.apb_write(address, data):
                raise RuntimeError(f"APB write to {address:#06x} ended with apb_pslverr")

    def start(self):
        self.apply([(ADDR_CTRL, CTRL_START)])

    def stop(self):
        self.apply([(ADDR_CTRL, CTRL_STOP)])

    def _control(self, data):
        if data & CTRL_START and not self.running:
            self.states, self.held = states_and_held_from(self.start_memory)
            self.active_coupling = list(self.coupling_memory)
            self.active_thresholds = list(self.threshold_memory)
            self.running = True
            self.stop_pending = False
        if data & CTRL_STOP and self.running:
            self.stop_pending = True
        self._advance()

    # Streams
    def send_source(self, words):
        """Offer source words; returns how many were taken."""
        taken = 0
        for word in words:
            if len(self.source_buffer) >= BUFFER_WORDS or self.in_reset:
                break
            self.source_buffer.append(word & ((1 << 64) - 1))
            taken += 1
            self._advance()
        return taken

    def take_results(self, count=None):
        count = len(self.results) if count is None else count
        words = self.results[:count]
        del self.results[:count]
        return words

    def read_start_memory(self):
        return list(self.start_memory)

    def run(self, source_words):
        """Start, run the windows of source_words, stop, and return the results."""
        self.start()
        if self.send_source(source_words) != len(source_words):
            raise RuntimeError("source words were refused")
        self.stop()
        return self.take_results()

    # The model has no cycles, so a window runs as soon as its words are in
    # and the engine otherwise always waits for source words.
    def _advance(self):
        while self.running and len(self.source_buffer) >= WINDOW_WORDS:
            samples = self.source_buffer[:WINDOW_WORDS]
            del self.source_buffer[:WINDOW_WORDS]
            self._run_window(samples)
            if self.stop_pending:
                self.running = False
                self.stop_pending = False
        if self.running and self.stop_pending:
            self.running = False
            self.stop_pending = False

    # Window
    def _run_window(self, samples):
        sources = [
            [unpack_word(samples[source_word_index(step, tile)]) for step in range(STEPS)]
            for tile in range(TILES)
        ]
        limit = max(1, self.limit)
        previous = [[self.held[p]] * STEPS for p in range(PORTS)]
        iterations = []

        while True:
            inputs = []
            for q in range(PORTS):
                entry = self.active_coupling[q]
                source = entry & COUPLING_SOURCE_MASK
                if entry & COUPLING_ENABLE and source < PORTS:
                    inputs.append(previous[source])
                else:
                    inputs.append([0] * STEPS)

            outputs = [[0] * STEPS for _ in range(PORTS)]
            end_states = []
            saturated = False
            for tile in range(TILES):
                coefs = self.coef_memory[tile]
                rows = [coefs[TERMS * r:TERMS * (r + 1)] for r in range(ROWS)]
                x = list(self.states[tile])
                for step in range(STEPS):
                    s0, s1 = sources[tile][step]
                    operands = x + [s0, s1, inputs[2 * tile][step], inputs[2 * tile + 1][step]]
                    results = []
                    for r in range(ROWS):
                        value, clipped = row_result(rows[r], operands)
                        saturated |= clipped
                        results.append(value)
                    x = results[:STATES]
                    outputs[2 * tile][step] = results[6]
                    outputs[2 * tile + 1][step] = results[7]
                end_states.append(x)

            changes = [
                max(change(outputs[p][k], previous[p][k]) for k in range(STEPS)) for p in range(PORTS)
            ]
            exceeded = [changes[p] > self.active_thresholds[p] for p in range(PORTS)]
            iterations.append(IterationRecord(saturated, changes, exceeded, outputs))
            if saturated:
                self.flags |= FLAG_SATURATED

            if not any(exceeded) or len(iterations) >= limit:
                break
            previous = outputs

        self._commit(WindowRecord(self.windows, iterations, any(exceeded)), end_states)

    def _commit(self, record, end_states):
        outputs = record.committed.outputs
        self.states = end_states
        self.held = [outputs[p][STEPS - 1] for p in range(PORTS)]
        self.start_memory = start_words_from(self.states, self.held)
        if record.not_converged:
            self.flags |= FLAG_NOT_CONVERGED
            self.unconverged |= sum(1 << p for p in range(PORTS) if record.committed.exceeded[p])

        self.results.append(record.header)
        for step in range(STEPS):
            for tile in range(TILES):
                self.results.append(pack_word(outputs[2 * tile][step], outputs[2 * tile + 1][step]))

        self.trace.append(record)
        self.windows += 1


def simulate(config, source_words):
    """Configure a fresh engine, run every window of source_words and stop."""
    engine = Engine()
    engine.apply(config.apb_writes())
    results = engine.run(source_words)
    return results, engine
