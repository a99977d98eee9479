# ============================================================================
# acr_model.py : bit-exact reference model of the acr block
# ============================================================================

import math
import struct
from collections import namedtuple

# ============================================================================
# Constants
# ============================================================================

N_ANTENNAS     = 16
SHORT_FRAMES   = 256
HISTORY        = 1024
DMIN           = 16 * 2**31
DMAX           = 500 * 2**31 - 1
MASK32         = 0xFFFFFFFF
ID_VALUE       = 0x41435231
DRAIN_FRAMES   = 128

ATAN_TABLE     = [int(math.floor(math.atan(2.0**-i) * 2**16 / (2 * math.pi) + 0.5))
                  for i in range(14)]

# register addresses
REG_ID          = 0x000
REG_CONTROL     = 0x004
REG_COMMIT      = 0x008
REG_STATUS      = 0x00C
REG_INT_LEN     = 0x010
REG_REQUANT     = 0x014
REG_TRIM        = 0x018
REG_LOOP        = 0x01C
REG_LOOP_F0     = 0x020
REG_LOAD_MASK   = 0x024
REG_LOAD_EPOCH  = 0x028
REG_WEIGHT_MASK = 0x02C
REG_BEAT        = 0x030
REG_FRAME       = 0x034
REG_DELAY       = 0x100
REG_RATE        = 0x104
REG_WEIGHT      = 0x180
REG_DELAY_NOW   = 0x200
REG_WEIGHT_NOW  = 0x240
REG_TRIM_NOW    = 0x280
REG_BANK        = 0x800

# shadow register fields and reset values
SHADOW_FIELDS = {
    REG_CONTROL:     (0x00000007, 0x00000000),
    REG_INT_LEN:     (0x00000FFF, 0x00000010),
    REG_REQUANT:     (0x0000000F, 0x00000000),
    REG_TRIM:        (0xFFFF0007, 0x08000001),
    REG_LOOP:        (0x00000F0F, 0x00000000),
    REG_LOOP_F0:     (0xFFFFFFFF, 0x00000000),
    REG_LOAD_MASK:   (0x0000FFFF, 0x00000000),
    REG_LOAD_EPOCH:  (0x0000FFFF, 0x00000000),
    REG_WEIGHT_MASK: (0x0000FFFF, 0x00000000),
}
for _a in range(N_ANTENNAS):
    SHADOW_FIELDS[REG_DELAY + 8 * _a]  = (0xFFFFFFFF, 16 << 23)
    SHADOW_FIELDS[REG_RATE + 8 * _a]   = (0x03FFFFFF, 0x00000000)
    SHADOW_FIELDS[REG_WEIGHT + 4 * _a] = (0x0FFF0FFF, 0x00000400)

# sticky status bits
INTERP_CLIP  = 0x1
REQUANT_CLIP = 0x2
LOAD_LATE    = 0x4
SOLVER_LATE  = 0x8

SolverResult = namedtuple("SolverResult", "weight e r t")


# ============================================================================
# Arithmetic pieces
# ============================================================================

def sat(value, bits):
    """Clamp to the range of a signed ``bits``-bit number."""
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def farrow_unsaturated(zA, zB, zC, zD, mu):
    """Farrow output before ``sat_8``, for one component."""
    d3 = -zA + 3 * zB - 3 * zC + zD
    d2 = 3 * zA - 6 * zB + 3 * zC
    d1 = -2 * zA - 3 * zB + 6 * zC - zD
    h2 = d2 + ((mu * d3) >> 10)
    h1 = d1 + ((mu * h2) >> 10)
    h0 = (mu * h1) >> 10
    return (64 * zB + ((683 * h0) >> 6) + 32) >> 6


def farrow(zA, zB, zC, zD, mu):
    """Cubic Farrow interpolator for one component, ``mu`` from 0 to 1023."""
    return sat(farrow_unsaturated(zA, zB, zC, zD, mu), 8)


def weight_product(yI, yQ, wI, wQ):
    return ((yI * wI - yQ * wQ) >> 8, (yI * wQ + yQ * wI) >> 8)


def requantize(sI, sQ, g):
    """Return ``(qI, qQ, clipped)``."""
    vI = sI >> g
    vQ = sQ >> g
    qI = sat(vI, 4)
    qQ = sat(vQ, 4)
    return qI, qQ, qI != vI or qQ != vQ


def cordic_vector(x, y):
    """Vectoring CORDIC: binary angle (0 to 65535) of the vector ``(x, y)``."""
    theta = 0
    if x < 0:
        x, y = -x, -y
        theta = 1 << 15
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            theta += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            theta -= step
    return theta & 0xFFFF


def cordic_rotate(theta):
    """Rotating CORDIC: the weight ``(wI, wQ)`` at angle ``-theta``, magnitude about 1024."""
    phi = -theta & 0xFFFF
    if (1 << 14) <= phi < 3 * (1 << 14):
        x = -622
        phi -= 1 << 15
    else:
        x = 622
        phi = signed(phi, 16)
    y = 0
    for i, step in enumerate(ATAN_TABLE):
        if phi >= 0:
            x, y = x - (y >> i), y + (x >> i)
            phi -= step
        else:
            x, y = x + (y >> i), y - (x >> i)
            phi += step
    return sat(x, 12), sat(y, 12)


def _fit_shift(values):
    """Smallest arithmetic right shift that brings every value within 16 bits signed."""
    shift = 0
    while any(not -(1 << 15) <= (v >> shift) <= (1 << 15) - 1 for v in values):
        shift += 1
    return shift


def solver_antenna(e, p, l, power, wb, g, t_prev, slope_inv, trim_shift):
    """Solver of one antenna on one bank.

    ``e``, ``p`` and ``l`` are ``(I, Q)`` pairs and ``power`` is the 64-bit ``W`` word of the
    bank, ``wb`` the weight under which the bank was accumulated and ``g`` its requantizer
    shift. Returns ``SolverResult(weight, e, r, t)``, where ``weight`` is None when the
    sum-of-others correlation is zero, and ``e``, ``r`` and ``t`` are in units of 2^-14 sample.
    """
    shift = 8 + g
    rI = p[0] - ((wb[0] * power) >> shift)
    rQ = p[1] + ((wb[1] * power) >> shift)
    if rI == 0 and rQ == 0:
        weight = None
    else:
        s = _fit_shift((rI, rQ))
        weight = cordic_rotate(cordic_vector(rI >> s, rQ >> s))

    # delay error
    fI = e[0] - l[0]
    fQ = e[1] - l[1]
    s = _fit_shift((p[0], p[1], fI, fQ))
    pI, pQ, fI, fQ = p[0] >> s, p[1] >> s, fI >> s, fQ >> s
    num = fI * pI + fQ * pQ
    den = pI * pI + pQ * pQ
    if den == 0:
        error = 0
    else:
        quotient = (abs(num) << 14) // den
        error = clamp(quotient if num >= 0 else -quotient, -(1 << 16), 1 << 16)
    r = clamp((error * slope_inv) >> 12, -(1 << 16), 1 << 16)

    # trim
    t = clamp((r - t_prev) >> max(trim_shift, 1), -(1 << 13), 1 << 13)
    return SolverResult(weight, error, r, t)


def quarter_table():
    """``T[i] = round(2047 sin(2 pi i / 256))`` for ``i`` from 0 to 64."""
    return [int(math.floor(2047 * math.sin(2 * math.pi * i / 256) + 0.5)) for i in range(65)]


def sine_table():
    """``(s, c)`` for each value of the top 8 bits of the NCO phase."""
    quarter = quarter_table()
    table = []
    for index in range(256):
        quadrant, r = index >> 6, index & 63
        if quadrant == 0:
            table.append((quarter[r], quarter[64 - r]))
        elif quadrant == 1:
            table.append((quarter[64 - r], -quarter[r]))
        elif quadrant == 2:
            table.append((-quarter[r], -quarter[64 - r]))
        else:
            table.append((-quarter[64 - r], quarter[r]))
    return table


SINE_TABLE = sine_table()


def derotate(sI, sQ, phi):
    """Derotate the sum by the NCO phase ``phi``. Returns ``(zI, zQ, pd)``."""
    s, c = SINE_TABLE[(phi >> 24) & 0xFF]
    zI = sat((sI * c + sQ * s) >> 11, 16)
    zQ = sat((sQ * c - sI * s) >> 11, 16)
    return zI, zQ, sat(zQ >> 4, 12)


def loop_filter(pd, acc, f0, kp, ki, enabled):
    """PI loop filter. Returns ``(acc, f)``, both modulo 2^32."""
    if not enabled:
        return 0, f0
    acc = (acc + (pd << ki)) & MASK32
    return acc, (f0 + acc + (pd << kp)) & MASK32


def pack_beat(samples):
    """128-bit ``tdata`` from eight ``(I, Q)`` pairs, slot 0 first."""
    flat = [part for sample in samples for part in sample]
    return int.from_bytes(struct.pack("<16b", *flat), "little")


def unpack_beat(data):
    flat = struct.unpack("<16b", data.to_bytes(16, "little"))
    return list(zip(flat[0::2], flat[1::2]))


def delay_register(samples):
    """``DELAY`` register value for a delay in samples (truncated to 2^-23)."""
    return int(math.floor(samples * 2**23)) & MASK32


def weight_register(wI, wQ):
    return (wI & 0xFFF) | ((wQ & 0xFFF) << 16)


# ============================================================================
# Block model
# ============================================================================

class AcrModel:
    """Bit-exact model of the block at the level of beats, frames and register accesses.

    A frame is processed as soon as the ingress delivers it, and timing inside a frame is
    not modelled. Register accesses are atomic. A commit is taken by the core before the
    next frame, unless it carries a delay load while an earlier load is still waiting. Such
    a commit is refused with ERROR and has no effect.

    Three choices stand in for the block's cycle timing:

    * A bank becomes ready ``drain_frames`` frames (default 128) after the integration
      boundary that closes it. The solver runs at that moment and the integration count
      advances. ``BANK`` reads and the integration count are only meaningful away from the
      window between a boundary and the end of its drain.
    * ``DELAY_NOW`` reads the delay of the next frame after the rate step, without a trim or
      load switch that the next frame may bring.
    * A combined sample is appended to ``outputs`` when its frame is processed, with its
      frame index in ``output_frames``. The block delivers it about four frames later, so
      the samples of the last frames before a reset of ``rst_smp_n`` or ``rst_core_n`` can be
      missing from the block's stream.

    The model also settles these points:

    * Frame 0 after a core reset is an integration boundary, so a weight load, ``INT_LEN`` or
      ``REQUANT`` committed before it applies from frame 0. The load after the release does
      not count as a delay switch for the trim discard rule.
    * ``LOAD_MASK`` and ``WEIGHT_MASK`` are not cleared by a commit, so every later commit
      loads the same antennas again until software clears the masks.
    * A late load switches at arrival + 3 and + 6, where arrival is the index of the next
      frame, as an on-time load with ``E`` three frames ahead would. Load waiting lasts
      until the frame ``E + 3`` whatever the mask.
    * A beat-slip command waits in the ``clk_smp`` domain, is lost in a ``rst_smp_n`` reset and
      takes the next valid beat, also one that a core reset drops. A dropped beat (slip or
      core reset) also discards a held even beat, so the next odd beat forms no frame. The
      valid-beat count includes dropped beats.
    * ``TRIM_NOW`` is written at every integration boundary with the trim applied there,
      zero when none was applied, and that value is the solver's ``t_prev``.
    * ``FRAME`` reads the index of the next frame, which is the number of frames delivered.
    * A ``COMMIT`` write during a core reset is answered ERROR, as every access that needs
      the core is.
    * ``SOLVER_LATE`` never sets, because every solve ends ``drain_frames`` after a boundary.

    ``reset_core()``, ``reset_smp()`` and ``reset_h()`` assert and release one domain's reset
    between two beats. To keep a reset asserted across beats or accesses, set
    ``in_reset_core``, ``in_reset_smp`` or ``in_reset_h`` to True and later back to False.
    An AHB access while ``in_reset_h`` is set raises RuntimeError, because the port takes no
    transfer then.
    """

    def __init__(self, drain_frames=DRAIN_FRAMES):
        if not 0 < drain_frames < SHORT_FRAMES:
            raise ValueError("a drain ends within one short period")
        self.drain_frames = drain_frames
        self._core_reset = False
        self._smp_reset = False
        self._h_reset = False
        self.outputs = []
        self.output_frames = []
        self._reset_shadows()
        self._reset_smp_logic()
        self._reset_core_logic()
        self._initial_load()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    @property
    def in_reset_core(self):
        return self._core_reset

    @in_reset_core.setter
    def in_reset_core(self, asserted):
        if asserted:
            self._core_reset = True
            self._reset_core_logic()
        elif self._core_reset:
            self._core_reset = False
            self._reset_core_logic()
            self._initial_load()

    @property
    def in_reset_smp(self):
        return self._smp_reset

    @in_reset_smp.setter
    def in_reset_smp(self, asserted):
        if asserted:
            self._smp_reset = True
            self._reset_smp_logic()
        else:
            self._smp_reset = False

    @property
    def in_reset_h(self):
        return self._h_reset

    @in_reset_h.setter
    def in_reset_h(self, asserted):
        if asserted:
            self._h_reset = True
            self._reset_shadows()
        else:
            self._h_reset = False

    def reset_core(self):
        self.in_reset_core = True
        self.in_reset_core = False

    def reset_smp(self):
        self.in_reset_smp = True
        self.in_reset_smp = False

    def reset_h(self):
        self.in_reset_h = True
        self.in_reset_h = False

    def _reset_shadows(self):
        self.shadow = {address: value for address, (_, value) in SHADOW_FIELDS.items()}
        self._queued_commits = []

    def _reset_smp_logic(self):
        self.parity = 0
        self.beat_count = 0
        self._even_beat = None
        self._slip = False

    def _reset_core_logic(self):
        self.frame_index = 0
        self._even_beat = None
        self._queued_commits = []

        # lanes
        self.hist_i = [[0] * HISTORY for _ in range(N_ANTENNAS)]
        self.hist_q = [[0] * HISTORY for _ in range(N_ANTENNAS)]
        self.delays = [DMIN] * N_ANTENNAS
        self.rates = [0] * N_ANTENNAS
        self.weights = [(1024, 0)] * N_ANTENNAS
        self.trims = [0] * N_ANTENNAS
        self._y_prev = [(0, 0)] * N_ANTENNAS
        self._q_prev = (0, 0)
        self._clear_short()

        # loads
        self._load = None
        self._last_switch = [-1] * N_ANTENNAS
        self._pending_weights = {}

        # accumulators and solver
        self.banks = [[0] * 128, [0] * 128]
        self.ready_bank = None
        self.int_count = 0
        self._integration = None
        self._closed = None
        self._ready_frame = None
        self.solver_result = None
        self.solver_log = []

        # loop
        self.acc = 0
        self.phi = 0
        self.phi_next = 0
        self.last_sum = (0, 0)

        self.sticky = 0

    def _clear_short(self):
        self.short = [[0] * 7 for _ in range(N_ANTENNAS)]

    def _initial_load(self):
        self._take_settings(self.shadow)
        self.int_len = self._pending_int_len
        self.g = self._pending_g
        for a in range(N_ANTENNAS):
            self.delays[a] = clamp(self.shadow[REG_DELAY + 8 * a] << 8, DMIN, DMAX)
            self.rates[a] = signed(self.shadow[REG_RATE + 8 * a], 26)
            self.weights[a] = self._weight_field(self.shadow[REG_WEIGHT + 4 * a])
        self.phi = 0
        self.phi_next = self.f0

    @staticmethod
    def _weight_field(value):
        return signed(value, 12), signed(value >> 16, 12)

    # ------------------------------------------------------------------------
    # Settings and commit
    # ------------------------------------------------------------------------

    def _take_settings(self, shadow):
        control = shadow[REG_CONTROL]
        self.solver_en = bool(control & 1)
        self.trim_en = bool(control & 2)
        self.loop_en = bool(control & 4)
        self._pending_int_len = max(shadow[REG_INT_LEN] & 0xFFF, 2)
        self._pending_g = shadow[REG_REQUANT] & 0xF
        self.trim_shift = max(shadow[REG_TRIM] & 7, 1)
        self.slope_inv = shadow[REG_TRIM] >> 16
        self.kp = shadow[REG_LOOP] & 0xF
        self.ki = (shadow[REG_LOOP] >> 8) & 0xF
        self.f0 = shadow[REG_LOOP_F0]

    def _commit(self, shadow):
        self._take_settings(shadow)

        for a in range(N_ANTENNAS):
            if shadow[REG_WEIGHT_MASK] >> a & 1:
                self._pending_weights[a] = self._weight_field(shadow[REG_WEIGHT + 4 * a])

        mask = shadow[REG_LOAD_MASK]
        if mask:
            arrival = self.frame_index
            ahead = (shadow[REG_LOAD_EPOCH] - arrival) & 0xFFFF
            if 3 <= ahead <= 32767:
                switch = arrival + ahead
            else:
                switch = arrival + 3
                self.sticky |= LOAD_LATE
            values = {}
            for a in range(N_ANTENNAS):
                if mask >> a & 1:
                    delay = clamp(shadow[REG_DELAY + 8 * a] << 8, DMIN, DMAX)
                    values[a] = (switch + 3 * (a & 1), delay, signed(shadow[REG_RATE + 8 * a], 26))
            self._load = {"end": switch + 3, "values": values}

    def _service_commits(self):
        while self._queued_commits:
            shadow = self._queued_commits[0]
            if shadow[REG_LOAD_MASK] and self._load is not None:
                return
            self._queued_commits.pop(0)
            self._commit(shadow)

    @property
    def load_waiting(self):
        return self._load is not None

    @property
    def status(self):
        waiting = 0x10 if self.load_waiting else 0
        return self.sticky | waiting | ((self.int_count & 0xFFFF) << 16)

    # ------------------------------------------------------------------------
    # AHB-Lite
    # ------------------------------------------------------------------------

    def _decode(self, address):
        """Return ``(kind, index)`` for a word address, or None when unmapped."""
        if address < 0x040:
            names = ("id", "shadow", "commit", "status", "shadow", "shadow", "shadow", "shadow",
                     "shadow", "shadow", "shadow", "shadow", "beat", "frame")
            if address <= REG_FRAME:
                return names[address >> 2], 0
            return None
        if REG_DELAY <= address < REG_WEIGHT:
            return "shadow", 0
        if REG_WEIGHT <= address < REG_WEIGHT + 64:
            return "shadow", 0
        if REG_DELAY_NOW <= address < REG_DELAY_NOW + 64:
            return "delay_now", (address - REG_DELAY_NOW) >> 2
        if REG_WEIGHT_NOW <= address < REG_WEIGHT_NOW + 64:
            return "weight_now", (address - REG_WEIGHT_NOW) >> 2
        if REG_TRIM_NOW <= address < REG_TRIM_NOW + 64:
            return "trim_now", (address - REG_TRIM_NOW) >> 2
        if REG_BANK <= address < REG_BANK + 512:
            return "bank", (address - REG_BANK) >> 2
        return None

    def _check_access(self, address, size):
        if self._h_reset:
            raise RuntimeError("AHB access while hresetn is asserted")
        if not 0 <= address <= 0xFFF:
            raise ValueError("haddr is 12 bits")
        if size != 2 or address & 3:
            return None
        return self._decode(address)

    def write(self, address, data, size=2):
        """AHB word write. Returns "OKAY" or "ERROR"."""
        decoded = self._check_access(address, size)
        if decoded is None:
            return "ERROR"
        kind, _ = decoded
        data &= MASK32

        if kind == "shadow":
            self.shadow[address] = data & SHADOW_FIELDS[address][0]
            return "OKAY"

        if kind == "commit":
            if self._core_reset:
                return "ERROR"
            if data & 1 and self.shadow[REG_LOAD_MASK] and self.load_waiting:
                return "ERROR"
            if data & 2:
                self.sticky = 0
            if data & 1:
                self._queued_commits.append(dict(self.shadow))
                self._service_commits()
            return "OKAY"

        if kind == "beat":
            if self._core_reset or self._smp_reset:
                return "ERROR"
            if data & 1:
                self._slip = True
            return "OKAY"

        return "ERROR"

    def read(self, address, size=2):
        """AHB word read. Returns ``("OKAY", data)`` or ``("ERROR", 0)``."""
        decoded = self._check_access(address, size)
        if decoded is None:
            return "ERROR", 0
        kind, index = decoded

        if kind == "id":
            return "OKAY", ID_VALUE
        if kind == "shadow":
            value = self.shadow[address]
            if REG_RATE <= address < REG_WEIGHT and address & 4:
                value = signed(value, 26) & MASK32
            return "OKAY", value
        if kind == "commit":
            return "OKAY", (1 if self._queued_commits else 0) | (2 if self._core_reset else 0)

        if self._core_reset:
            return "ERROR", 0
        if kind == "status":
            return "OKAY", self.status
        if kind == "beat":
            return "OKAY", self.parity | ((self.beat_count & 0xFFFF) << 16)
        if kind == "frame":
            return "OKAY", self.frame_index & 0xFFFF
        if kind == "delay_now":
            return "OKAY", (self.delays[index] >> 8) & MASK32
        if kind == "weight_now":
            return "OKAY", weight_register(*self.weights[index])
        if kind == "trim_now":
            return "OKAY", self.trims[index] & MASK32
        if kind == "bank":
            if self.ready_bank is None:
                return "OKAY", 0
            return "OKAY", self.banks[self.ready_bank][index]
        return "ERROR", 0

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def beat(self, tvalid, tdata=0):
        """One ``clk_smp`` cycle on the sample bus."""
        if not tvalid or self._smp_reset:
            return
        self.beat_count = (self.beat_count + 1) & 0xFFFF

        if self._slip:
            self._slip = False
            self._even_beat = None
            return

        if self._core_reset:
            self._even_beat = None
            self.parity ^= 1
            return

        if self.parity == 0:
            self._even_beat = tdata
            self.parity = 1
            return

        self.parity = 0
        even = self._even_beat
        self._even_beat = None
        if even is not None:
            self._frame(unpack_beat(even) + unpack_beat(tdata))

    def send_frame(self, samples):
        """Two valid beats carrying 16 ``(I, Q)`` samples, antenna 0 first."""
        self.beat(True, pack_beat(samples[:8]))
        self.beat(True, pack_beat(samples[8:]))

    # ------------------------------------------------------------------------
    # Frame processing
    # ------------------------------------------------------------------------

    def _frame(self, samples):
        n = self.frame_index

        if self._ready_frame == n:
            self._bank_ready()

        # load switches
        if self._load is not None:
            for a, (switch, delay, rate) in self._load["values"].items():
                if switch == n:
                    self.delays[a] = delay
                    self.rates[a] = rate
                    self._last_switch[a] = n

        integration_boundary = self._integration is None or n == self._integration["end"]
        if integration_boundary:
            self._integration_boundary(n)

        # interpolators
        wrap = HISTORY - 1
        slot = n & wrap
        clipped = False
        ys = []
        for hist_i, hist_q, sample, delay in zip(self.hist_i, self.hist_q, samples, self.delays):
            hist_i[slot], hist_q[slot] = sample
            base = n - (delay >> 31)
            mu = (delay >> 21) & 1023
            ia = (base + 1) & wrap
            ib = base & wrap
            ic = (base - 1) & wrap
            id_ = (base - 2) & wrap
            yi = farrow_unsaturated(hist_i[ia], hist_i[ib], hist_i[ic], hist_i[id_], mu)
            yq = farrow_unsaturated(hist_q[ia], hist_q[ib], hist_q[ic], hist_q[id_], mu)
            if not (-128 <= yi <= 127 and -128 <= yq <= 127):
                clipped = True
                yi = sat(yi, 8)
                yq = sat(yq, 8)
            ys.append((yi, yq))
        if clipped:
            self.sticky |= INTERP_CLIP

        # early term of the previous frame
        if n > 0:
            qI, qQ = self._q_prev
            for (yi, yq), acc in zip(ys, self.short):
                acc[0] += yi * qI + yq * qQ
                acc[1] += yq * qI - yi * qQ

        if n > 0 and n % SHORT_FRAMES == 0:
            self._short_boundary(n)

        # weighted sum and requantizer
        sI = 0
        sQ = 0
        for (yi, yq), (wI, wQ) in zip(ys, self.weights):
            pI, pQ = weight_product(yi, yq, wI, wQ)
            sI += pI
            sQ += pQ
        qI, qQ, q_clipped = requantize(sI, sQ, self.g)
        if q_clipped:
            self.sticky |= REQUANT_CLIP

        # prompt, late and power terms
        for (yi, yq), (li, lq), acc in zip(ys, self._y_prev, self.short):
            acc[2] += yi * qI + yq * qQ
            acc[3] += yq * qI - yi * qQ
            acc[4] += li * qI + lq * qQ
            acc[5] += lq * qI - li * qQ
            acc[6] += yi * yi + yq * yq
        self._y_prev = ys
        self._q_prev = (qI, qQ)

        # carrier loop
        zI, zQ, pd = derotate(sI, sQ, self.phi)
        self.acc, f = loop_filter(pd, self.acc, self.f0, self.kp, self.ki, self.loop_en)
        self.phi, self.phi_next = self.phi_next, (self.phi_next + f) & MASK32
        self.outputs.append((zI, zQ))
        self.output_frames.append(n)
        self.last_sum = (sI, sQ)

        # next frame
        self.delays = [clamp(delay + rate, DMIN, DMAX)
                       for delay, rate in zip(self.delays, self.rates)]
        self.frame_index = n + 1
        if self._load is not None and self._load["end"] == n:
            self._load = None
            self._service_commits()

    def _short_boundary(self, n):
        closing = n == self._integration["start"]
        owner = self._closed if closing else self._integration
        first = n - SHORT_FRAMES == owner["start"]
        bank = self.banks[owner["bank"]]
        for a in range(N_ANTENNAS):
            acc = self.short[a]
            base = 8 * a
            for w in range(6):
                old = 0 if first else signed(bank[base + w], 32)
                bank[base + w] = (old + acc[w]) & MASK32
            old = 0 if first else bank[base + 6] | (bank[base + 7] << 32)
            power = old + acc[6]
            bank[base + 6] = power & MASK32
            bank[base + 7] = (power >> 32) & MASK32
        self._clear_short()
        if closing:
            self._ready_frame = n + self.drain_frames

    def _integration_boundary(self, n):
        result = self.solver_result
        self.solver_result = None

        # weights
        for a in range(N_ANTENNAS):
            if a in self._pending_weights:
                self.weights[a] = self._pending_weights[a]
            elif self.solver_en and result is not None:
                solved = result["results"][a].weight
                if solved is not None:
                    self.weights[a] = solved
        self._pending_weights = {}

        # trims
        for a in range(N_ANTENNAS):
            trim = 0
            if self.trim_en and result is not None:
                if self._last_switch[a] < result["start"]:
                    trim = result["results"][a].t
                    self.delays[a] = clamp(self.delays[a] - (trim << 17), DMIN, DMAX)
            self.trims[a] = trim

        # new integration
        self.int_len = self._pending_int_len
        self.g = self._pending_g
        previous = self._integration
        bank = 0 if previous is None else previous["bank"] ^ 1
        self._closed = previous
        self._integration = {"start": n, "end": n + self.int_len * SHORT_FRAMES, "bank": bank,
                             "weights": list(self.weights), "g": self.g}

    def _bank_ready(self):
        closed = self._closed
        self._ready_frame = None
        self.ready_bank = closed["bank"]
        self.int_count = (self.int_count + 1) & 0xFFFF
        bank = self.banks[self.ready_bank]
        results = []
        for a in range(N_ANTENNAS):
            word = [signed(bank[8 * a + w], 32) for w in range(6)]
            early, prompt, late = (word[0], word[1]), (word[2], word[3]), (word[4], word[5])
            power = bank[8 * a + 6] | (bank[8 * a + 7] << 32)
            results.append(solver_antenna(early, prompt, late, power, closed["weights"][a],
                                          closed["g"], self.trims[a], self.slope_inv,
                                          self.trim_shift))
        self.solver_result = {"start": closed["start"], "results": results}
        self.solver_log.append({"frame": self.frame_index, "start": closed["start"],
                                "end": closed["end"], "results": results})

    # ------------------------------------------------------------------------
    # Inspection
    # ------------------------------------------------------------------------

    def delay_samples(self, antenna):
        return self.delays[antenna] / 2**31

    def bank_word(self, index, bank=None):
        """Word ``index`` of a bank (the ready bank by default) as stored."""
        bank = self.ready_bank if bank is None else bank
        return 0 if bank is None else self.banks[bank][index]
