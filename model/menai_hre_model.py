# ==============================================================================
# menai_hre_model.py   Bit-exact reference model of Menai-HRE
# ==============================================================================

LANES        = 8
PHASES       = 16
GROUPS       = 256 // LANES
DUMP_CYCLES  = 2 * LANES + 6
LATENCY      = 7
WEIGHT_SETS  = 128
WEIGHT_WORDS = 5
BANK_ENTRIES = 256

# A dump has surely written its bank this long after its decision cycle.
DUMP_SETTLE = 2 * DUMP_CYCLES + 8

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

CTRL         = 0x0000
STATUS       = 0x0001
WSET_SELECT  = 0x0002
WSET_ACTIVE  = 0x0003
BAND_SHIFT   = 0x0004
DWELL_LENGTH = 0x0005
CLEAR        = 0x0006
OVERRUN      = 0x0007
POINTERS     = 0x0008
CONFIG       = 0x0009
OFFSET_BASE  = 0x0040
WEIGHT_BASE  = 0x1000
ENTRY_BASE   = 0x2000
COUNT_BASE   = 0x2400

CONFIG_VALUE = (LATENCY << 8) | LANES
READ_ONLY = (STATUS, WSET_ACTIVE, OVERRUN, POINTERS, CONFIG)


def set_lanes(lanes):
    """Rebind the figures that follow the lane count (8, 16 or 32)."""
    global LANES, GROUPS, DUMP_CYCLES, DUMP_SETTLE, CONFIG_VALUE
    if lanes not in (8, 16, 32):
        raise ValueError("LANES must be 8, 16 or 32, not %r" % (lanes,))
    LANES = lanes
    GROUPS = 256 // LANES
    DUMP_CYCLES = 2 * LANES + 6
    DUMP_SETTLE = 2 * DUMP_CYCLES + 8
    CONFIG_VALUE = (LATENCY << 8) | LANES


def weight_address(set_index, word, half):
    return WEIGHT_BASE + 16 * set_index + 2 * word + half


def entry_address(bank, entry, half):
    return ENTRY_BASE + 512 * bank + 2 * entry + half


def count_address(bank, group, half):
    return COUNT_BASE + 64 * bank + 2 * group + half


def decode(address):
    """Return (kind, index tuple, half) or None for an unmapped address."""
    address &= 0x3FFF
    if address <= CONFIG:
        return ("csr", (address,), None)
    if OFFSET_BASE <= address < OFFSET_BASE + PHASES:
        return ("offset", (address - OFFSET_BASE,), None)
    if WEIGHT_BASE <= address < WEIGHT_BASE + 16 * WEIGHT_SETS:
        local = address - WEIGHT_BASE
        word = (local % 16) // 2
        if word >= WEIGHT_WORDS:
            return None
        return ("weight", (local // 16, word), local & 1)
    if ENTRY_BASE <= address < ENTRY_BASE + 1024:
        local = address - ENTRY_BASE
        return ("entry", (local // 512, (local % 512) // 2), local & 1)
    if COUNT_BASE <= address < COUNT_BASE + 128:
        local = address - COUNT_BASE
        group = (local % 64) // 2
        if group >= GROUPS:
            return None
        return ("count", (local // 64, group), local & 1)
    return None


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return max(-32768, min(32767, value))


def unpack_weights(words):
    """Five 64-bit words to 32 signed 10-bit weights."""
    packed = 0
    for m, word in enumerate(words):
        packed |= (word & MASK64) << (64 * m)
    return [signed(packed >> (10 * w), 10) for w in range(32)]


def pack_weights(weights):
    packed = 0
    for w, value in enumerate(weights):
        packed |= (value & 0x3FF) << (10 * w)
    return [(packed >> (64 * m)) & MASK64 for m in range(WEIGHT_WORDS)]


def sample_phases(sample):
    """128-bit phase_sample to sixteen signed 8-bit values."""
    return [signed(sample >> (8 * p), 8) for p in range(PHASES)]


def recombine(phases, offsets, weights, shift):
    y = [phases[p] - offsets[p] for p in range(PHASES)]
    total_i = sum(y[p] * weights[p] for p in range(PHASES))
    total_q = sum(y[p] * weights[PHASES + p] for p in range(PHASES))
    band_i = saturate16(round_shift(total_i, shift))
    band_q = saturate16(round_shift(total_q, shift))
    return band_i & 0xFFFF, band_q & 0xFFFF


class AmbiguousCase(Exception):
    """The scenario leaves the outcome to timing that the bench cannot fix."""


class Dwell:
    def __init__(self, diode, group, length, first_cycle):
        self.diode = diode
        self.group = group
        self.length = length
        self.first_cycle = first_cycle
        self.count = 0
        self.sums = [0] * LANES


# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

class MenaiHreModel:
    """Cycle model in presentation cycles, the cycle a sample is on the ports.

    Register requests are applied between cycles. pause() stands for the
    reg_clk time a request takes, whose length the bench does not fix, so
    the model keeps only a lower bound of elapsed time across a pause.
    """

    def __init__(self):
        self.cycle = 0
        self.weight_sram = [[None] * WEIGHT_WORDS for _ in range(WEIGHT_SETS)]
        self.bank = [[None] * BANK_ENTRIES for _ in range(2)]
        self.decisions = []
        self.dump_until = None
        self.accepted_log = []
        self.discarded_log = []
        self.reg_reset()
        self.core_reset()

    # reset behaviour

    def core_reset(self, quiet=True):
        if not quiet or self._dump_may_run() or self.decisions:
            self.bank = [[None] * BANK_ENTRIES for _ in range(2)]
        for b in range(2):
            if getattr(self, "clear_running", [0, 0])[b]:
                self.bank[b] = [None] * BANK_ENTRIES
        self.recomb_enable = 0
        self.corr_enable = 0
        self.wset_select = 0
        self.wset_active = 0
        self.active_flag = 0
        self.band_shift = 0
        self.dwell_length = 4096
        self.offsets = [0] * PHASES
        self.active_weights = [0] * 32
        self.shadow = None
        self.shadow_set = 0
        self.shadow_valid = 0
        self.staging = (0, 0, 0)
        self.held = (0, 0, 0)
        self.open_dwell = None
        self.decisions = []
        self.last_accept = None
        self.pause_since_accept = False
        self.pointer = [0, 0]
        self.overrun = 0
        self.counts = [[0] * GROUPS for _ in range(2)]
        self.bank_ready = [0, 0]
        self.clear_running = [0, 0]
        self.dump_until = None
        self.last_result = (0, 0)

    def reg_reset(self):
        # Staging and held halves are not named among the register port
        # state that reg_rst_n clears, so the model stops relying on them.
        self.staging = None
        self.held = None

    # time

    def pause(self, cycles=16):
        self.idle(cycles)
        self.pause_since_accept = True

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(0, 0, 0, 0)

    def _dump_may_run(self):
        self._settle(self.cycle + 2)
        return self.dump_until is not None and self.cycle < self.dump_until

    def quiet_for_reads(self):
        return not self._dump_may_run()

    # sample path and correlator

    def step(self, valid, frame, diode, sample):
        """Present one cycle; return (I, Q, frame) when a result is due."""
        c = self.cycle
        self._settle(c + 1)
        result = None
        if valid and self.recomb_enable:
            if frame and self.shadow_valid:
                if self.shadow is None:
                    raise AmbiguousCase("swap to a set with unwritten words")
                self.active_weights = unpack_weights(self.shadow)
                self.wset_active = self.shadow_set
                self.active_flag = 1
                self.shadow_valid = 0
            phases = sample_phases(sample)
            band_i, band_q = recombine(phases, self.offsets, self.active_weights, self.band_shift)
            result = (band_i, band_q, frame)
            self.last_result = (band_i, band_q)
        if valid and self.corr_enable:
            self._count(c, diode, sample)
        self.cycle += 1
        return result

    def _count(self, c, diode, sample):
        dwell = self.open_dwell
        if dwell is not None and dwell.diode != diode:
            self.decisions.append((c + 1, dwell))
            self.open_dwell = None
            self._settle(c + 1)
        if self.open_dwell is None:
            self.open_dwell = Dwell(diode, self.pointer[diode], self.dwell_length, c)
        dwell = self.open_dwell
        y = [v - o for v, o in zip(sample_phases(sample), self.offsets)]
        for k in range(LANES):
            entry = dwell.group * LANES + k
            dwell.sums[k] += y[entry // PHASES] * y[entry % PHASES]
        dwell.count += 1
        if dwell.count == dwell.length:
            self.decisions.append((c + 2, dwell))
            self.open_dwell = None

    def _settle(self, up_to):
        pending = sorted((d for d in self.decisions if d[0] <= up_to), key=lambda d: d[0])
        self.decisions = [d for d in self.decisions if d[0] > up_to]
        for when, dwell in pending:
            self._decide(when, dwell)

    def _decide(self, when, dwell):
        if self.last_accept is None or when - self.last_accept >= DUMP_CYCLES:
            self.last_accept = when
            self.pause_since_accept = False
            self.pointer[dwell.diode] = (dwell.group + 1) % GROUPS
            self.dump_until = when + DUMP_SETTLE
            bank = self.bank[dwell.diode]
            for k in range(LANES):
                entry = dwell.group * LANES + k
                if bank[entry] is not None:
                    bank[entry] = (bank[entry] + dwell.sums[k]) & MASK64
            counts = self.counts[dwell.diode]
            counts[dwell.group] = (counts[dwell.group] + dwell.count) & MASK40
            self.accepted_log.append((when, dwell.diode, dwell.group, dwell.count))
        else:
            if self.pause_since_accept:
                raise AmbiguousCase("dwell decided at %d may or may not be accepted" % when)
            self.overrun = min(self.overrun + 1, 0xFFFF)
            self.discarded_log.append((when, dwell.diode, dwell.group, dwell.count))

    # register port

    def status(self):
        """STATUS value and the mask of bits that the model is sure of."""
        self._settle(self.cycle + 2)
        mask = 0x7F
        if self._dump_may_run():
            mask &= ~0x04
        value = (self.shadow_valid | (self.clear_running[0] << 3)
                 | (self.clear_running[1] << 4) | (self.bank_ready[0] << 5)
                 | (self.bank_ready[1] << 6))
        return value, mask

    def read(self, address):
        """Return (error, value, mask) of a read decided now."""
        self._settle(self.cycle + 2)
        place = decode(address)
        if place is None:
            return 1, 0, MASK32
        kind, index, half = place
        if kind == "csr":
            return (0,) + self._read_csr(index[0])
        if kind == "offset":
            return 0, self.offsets[index[0]] & 0xFF, MASK32
        item = address & ~1
        if half == 1:
            if self.held is None:
                raise AmbiguousCase("held half unknown after a register port reset")
            valid, held_item, value = self.held
            if valid and held_item == item:
                return 0, value, MASK32
            return 1, 0, MASK32
        if kind == "weight":
            word = self.weight_sram[index[0]][index[1]]
        elif kind == "entry":
            if not self.quiet_for_reads():
                raise AmbiguousCase("entry read while a dump may run")
            if self.clear_running[index[0]]:
                word = 0
            else:
                word = self.bank[index[0]][index[1]]
        else:
            if self.clear_running[index[0]]:
                raise AmbiguousCase("count read while its bank clears")
            if not self.quiet_for_reads():
                raise AmbiguousCase("count read while a dump may run")
            word = self.counts[index[0]][index[1]]
        if word is None:
            raise AmbiguousCase("read of an unknown word at 0x%04x" % address)
        high = (word >> 32) & (0xFF if kind == "count" else MASK32)
        self.held = (1, item, high)
        return 0, word & MASK32, MASK32

    def _read_csr(self, index):
        if index == CTRL:
            return self.recomb_enable | (self.corr_enable << 1), MASK32
        if index == STATUS:
            return self.status()
        if index == WSET_SELECT:
            return self.wset_select, MASK32
        if index == WSET_ACTIVE:
            return self.wset_active | (self.active_flag << 8), MASK32
        if index == BAND_SHIFT:
            return self.band_shift, MASK32
        if index == DWELL_LENGTH:
            return self.dwell_length, MASK32
        if index == CLEAR:
            return 0, MASK32
        if index == OVERRUN:
            self._settle(self.cycle + 2)
            return self.overrun, MASK32
        if index == POINTERS:
            self._settle(self.cycle + 2)
            return self.pointer[0] | (self.pointer[1] << 8), MASK32
        return CONFIG_VALUE, MASK32

    def write(self, address, data):
        """Apply a write decided now; return its reg_error."""
        self._settle(self.cycle + 2)
        data &= MASK32
        place = decode(address)
        if place is None:
            return 1
        kind, index, half = place
        if kind == "csr":
            return self._write_csr(index[0], data)
        if kind == "offset":
            self.offsets[index[0]] = signed(data, 8)
            return 0
        if kind != "weight":
            return 1
        item = address & ~1
        if half == 0:
            self.staging = (1, item, data)
            return 0
        if self.staging is None:
            raise AmbiguousCase("staging unknown after a register port reset")
        valid, staged_item, low = self.staging
        if not (valid and staged_item == item):
            return 1
        self.weight_sram[index[0]][index[1]] = (data << 32) | low
        self.staging = (0, 0, 0)
        return 0

    def _write_csr(self, index, data):
        if index in READ_ONLY:
            return 1
        if index == CTRL:
            corr = (data >> 1) & 1
            if corr and (any(self.clear_running) or not all(self.bank_ready)):
                return 1
            if self.corr_enable and not corr:
                if self.decisions:
                    raise AmbiguousCase("correlator disabled with a decision in flight")
                self.open_dwell = None
            if corr and not self.corr_enable and self.open_dwell is not None:
                raise AmbiguousCase("open dwell at enable")
            self.recomb_enable = data & 1
            self.corr_enable = corr
            return 0
        if index == WSET_SELECT:
            self.wset_select = data & 0x7F
            self.shadow_set = self.wset_select
            words = self.weight_sram[self.shadow_set]
            self.shadow = None if None in words else list(words)
            self.shadow_valid = 1
            return 0
        if index == BAND_SHIFT:
            self.band_shift = data & 0xF
            return 0
        if index == DWELL_LENGTH:
            if data > 0x1FFF:
                raise AmbiguousCase("DWELL_LENGTH with bits above the field")
            if data == 0 or data > 4096:
                return 1
            self.dwell_length = data
            return 0
        if index == CLEAR:
            if self.corr_enable or any(self.clear_running):
                return 1
            if self._dump_may_run():
                raise AmbiguousCase("CLEAR while a dump may still run")
            for b in range(2):
                if (data >> b) & 1:
                    self.clear_running[b] = 1
                    self.pointer[b] = 0
                    self.overrun = 0
            return 0
        return 1

    def clear_done(self):
        """The bench has polled STATUS until the running clears ended."""
        for b in range(2):
            if self.clear_running[b]:
                self.clear_running[b] = 0
                self.bank[b] = [0] * BANK_ENTRIES
                self.counts[b] = [0] * GROUPS
                self.bank_ready[b] = 1
                self.last_accept = None
                self.pause_since_accept = False

    # views for the bench images

    def bank_image(self, bank):
        return list(self.bank[bank]) + list(self.counts[bank])
