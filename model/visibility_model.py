# ------------------------------------------------------------------
# visibility_model.py
# Bit-exact reference model of the visibility predictor
# ------------------------------------------------------------------

import numpy as np

STATIONS = 32
ENGINES = 4
BASELINES_PER_ENGINE = 124
BEATS_PER_SNAPSHOT = 992
MAX_SOURCES = 256

OPCODE_WRITE = 0x1
OPCODE_RUN = 0x2

MASK_96 = (1 << 96) - 1
MASK_128 = (1 << 128) - 1


def baseline_pairs():
    pairs = []
    for p in range(STATIONS):
        for q in range(p + 1, STATIONS):
            pairs.append((p, q))
    return pairs


BASELINES = baseline_pairs()


# ------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def unpack_matrix(word):
    """Return [r][c] -> (re, im) from a 96-bit matrix word."""
    parts = [to_signed(word >> (12 * n), 12) for n in range(8)]
    return [[(parts[0], parts[1]), (parts[2], parts[3])],
            [(parts[4], parts[5]), (parts[6], parts[7])]]


def pack_parts(parts):
    """Pack eight 12-bit values, m00_re first."""
    word = 0
    for n, value in enumerate(parts):
        word |= (value & 0xFFF) << (12 * n)
    return word


def direction_clamp(code):
    clamped = min(code, 240)
    index = min(clamped >> 4, 14)
    fraction = clamped - 16 * index
    return index, fraction


# ------------------------------------------------------------------
# Source word fields
# ------------------------------------------------------------------

def source_word(coherency, u, v, cluster, exponent, spare=0):
    return ((coherency & MASK_96) | (u & 0xFF) << 96 | (v & 0xFF) << 104
            | (cluster & 0x3) << 112 | (exponent & 0x1F) << 114 | (spare & 0x1FF) << 119)


def write_command(address, count, spare=0):
    return OPCODE_WRITE << 124 | (address & 0x3FF) << 104 | ((count - 1) & 0x1FF) | spare


def run_command(sources, class_map, spare=0):
    return OPCODE_RUN << 124 | (class_map & 0xFFFFFFFF) << 32 | (sources & 0x1FF) | spare


# ------------------------------------------------------------------
# Jones unit
# ------------------------------------------------------------------

class JonesResult:
    def __init__(self):
        self.saturated = False


def jones_beam(beam_table, u, v, result):
    """Interpolated beam E for one class; a 2x2 complex matrix."""
    i, fu = direction_clamp(u)
    j, fv = direction_clamp(v)
    wu1, wu0 = fu, 16 - fu
    wv1, wv0 = fv, 16 - fv
    corners = [
        (wu0 * wv0, beam_table[16 * j + i]),
        (wu1 * wv0, beam_table[16 * j + i + 1]),
        (wu0 * wv1, beam_table[16 * (j + 1) + i]),
        (wu1 * wv1, beam_table[16 * (j + 1) + i + 1]),
    ]
    parts = []
    for n in range(8):
        total = 128
        for weight, word in corners:
            total += weight * to_signed(word >> (12 * n), 12)
        value, clamped = saturate(total >> 8, 12)
        result.saturated |= clamped
        parts.append(value)
    return [[(parts[0], parts[1]), (parts[2], parts[3])],
            [(parts[4], parts[5]), (parts[6], parts[7])]]


def matrix_product_q11(left, right, result):
    """sat12((sum_k left[r][k] * right[k][c] + 1024) >>> 11), complex."""
    product = [[None, None], [None, None]]
    for r in range(2):
        for c in range(2):
            total_re = 1024
            total_im = 1024
            for k in range(2):
                ar, ai = left[r][k]
                br, bi = right[k][c]
                total_re += ar * br - ai * bi
                total_im += ar * bi + ai * br
            re, clamped_re = saturate(total_re >> 11, 12)
            im, clamped_im = saturate(total_im >> 11, 12)
            result.saturated |= clamped_re or clamped_im
            product[r][c] = (re, im)
    return product


# ------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------

class Snapshot:
    def __init__(self, sources, class_map):
        self.sources = sources
        self.class_map = class_map
        self.beats = []
        self.jones_saturation = False
        self.engine_saturation = [False] * ENGINES

    @property
    def flags(self):
        value = 0
        for e in range(ENGINES):
            value |= int(self.engine_saturation[e]) << e
        value |= int(self.jones_saturation) << 4
        return value


class VisibilityPredictor:
    def __init__(self, strict=True):
        self.strict = strict
        self.source_table = [None] * 256
        self.beam_table = [[None] * 256, [None] * 256]
        self.gain_table = [None] * 128
        self.write_address = 0
        self.write_remaining = 0
        self.snapshots = []
        self.sticky_flags = 0

    def reset(self):
        """Core reset: parser state and flags cleared, table contents undefined."""
        self.__init__(self.strict)

    # ring registers
    def saturation_clear(self):
        self.sticky_flags = 0

    def status(self):
        """STATUS once every snapshot has drained: flags, idle, completed count."""
        return self.sticky_flags | (len(self.snapshots) & 0xFF) << 8

    # load stream
    def load(self, beats):
        for beat in beats:
            self.load_beat(beat)

    def load_beat(self, beat):
        beat &= MASK_128
        if self.write_remaining:
            self.table_write(self.write_address, beat)
            self.write_address = (self.write_address + 1) & 0x3FF
            self.write_remaining -= 1
            return

        opcode = beat >> 124
        if opcode == OPCODE_WRITE:
            self.write_address = (beat >> 104) & 0x3FF
            self.write_remaining = (beat & 0x1FF) + 1
        elif opcode == OPCODE_RUN:
            sources = min(beat & 0x1FF, MAX_SOURCES)
            class_map = (beat >> 32) & 0xFFFFFFFF
            snapshot = self.run(sources, class_map)
            self.snapshots.append(snapshot)
            self.sticky_flags |= snapshot.flags

    def table_write(self, address, beat):
        if address < 0x100:
            self.source_table[address] = beat
        elif address < 0x200:
            self.beam_table[0][address - 0x100] = beat & MASK_96
        elif address < 0x300:
            self.beam_table[1][address - 0x200] = beat & MASK_96
        elif address < 0x380:
            self.gain_table[address - 0x300] = beat & MASK_96

    def table_read(self, table, index, name):
        word = table[index]
        if word is None:
            if self.strict:
                raise ValueError(f"{name}[{index}] read before written")
            return 0
        return word

    # snapshot
    def source_jones(self, s, class_map, result):
        word = self.table_read(self.source_table, s, "source")
        coherency = unpack_matrix(word & MASK_96)
        u = (word >> 96) & 0xFF
        v = (word >> 104) & 0xFF
        cluster = (word >> 112) & 0x3
        exponent = (word >> 114) & 0x1F

        beam = [jones_beam_checked(self, c, u, v, result) for c in range(2)]

        j_words = np.zeros((STATIONS, 2, 2, 2), dtype=np.int64)
        jc_words = np.zeros((STATIONS, 2, 2, 2), dtype=np.int64)
        for p in range(STATIONS):
            station_class = (class_map >> p) & 1
            gain = unpack_matrix(self.table_read(self.gain_table, 4 * p + cluster, "gain"))
            jones = matrix_product_q11(gain, beam[station_class], result)
            jones_c = matrix_product_q11(jones, coherency, result)
            for r in range(2):
                for c in range(2):
                    j_words[p, r, c] = jones[r][c]
                    jc_words[p, r, c] = jones_c[r][c]
        return j_words, jc_words, exponent

    def run(self, sources, class_map):
        snapshot = Snapshot(sources, class_map)
        accumulator = np.zeros((len(BASELINES), 2, 2, 2), dtype=np.int64)
        engine_of = np.arange(len(BASELINES)) // BASELINES_PER_ENGINE

        for s in range(sources):
            result = JonesResult()
            j_words, jc_words, exponent = self.source_jones(s, class_map, result)
            snapshot.jones_saturation |= result.saturated

            term = source_terms(j_words, jc_words, exponent)
            accumulator, clamped = accumulate(accumulator, term, s == 0)
            for e in np.unique(engine_of[clamped]):
                snapshot.engine_saturation[int(e)] = True

        snapshot.beats = visibility_beats(accumulator)
        return snapshot


# ------------------------------------------------------------------
# Baseline engines
# ------------------------------------------------------------------

def source_terms(j_words, jc_words, exponent):
    """Terms of one source for all baselines, scaled by its exponent.

    j_words and jc_words are [station, r, c, (re, im)]; the result is
    [baseline, r, c, (re, im)] with T[r][c] = sum_k JC_p[r][k] * conj(J_q[c][k]).
    """
    p_index = np.array([p for p, _ in BASELINES])
    q_index = np.array([q for _, q in BASELINES])
    jc_re = jc_words[..., 0]
    jc_im = jc_words[..., 1]
    j_re = j_words[..., 0]
    j_im = j_words[..., 1]
    t_re = (np.einsum("prk,qck->pqrc", jc_re, j_re)
            + np.einsum("prk,qck->pqrc", jc_im, j_im))
    t_im = (np.einsum("prk,qck->pqrc", jc_im, j_re)
            - np.einsum("prk,qck->pqrc", jc_re, j_im))
    term = np.stack([t_re[p_index, q_index], t_im[p_index, q_index]], axis=-1)
    if exponent:
        term = (term + (1 << (exponent - 1))) >> exponent
    return term


def accumulate(accumulator, term, first):
    """24-bit saturating update; returns the new accumulator and, per
    baseline, whether any of its eight values was clamped."""
    low = -(1 << 23)
    high = (1 << 23) - 1
    total = term if first else accumulator + term
    clamped = (total < low) | (total > high)
    return np.clip(total, low, high), clamped.reshape(len(total), -1).any(axis=1)


def jones_beam_checked(model, c, u, v, result):
    table = model.beam_table[c]
    i, _ = direction_clamp(u)
    j, _ = direction_clamp(v)
    for address in (16 * j + i, 16 * j + i + 1, 16 * (j + 1) + i, 16 * (j + 1) + i + 1):
        model.table_read(table, address, f"beam{c}")
    return jones_beam([w if w is not None else 0 for w in table], u, v, result)


def visibility_beats(accumulator):
    """Two beats for each baseline of the accumulator array, in its order."""
    beats = []
    for b in range(len(accumulator)):
        a = [[[int(accumulator[b, r, c, n]) & 0xFFFFFF for n in range(2)]
              for c in range(2)] for r in range(2)]
        xx, xy = a[0][0], a[0][1]
        yx, yy = a[1][0], a[1][1]
        beats.append(xx[0] | xx[1] << 24 | xy[0] << 48 | xy[1] << 72)
        beats.append(yx[0] | yx[1] << 24 | yy[0] << 48 | yy[1] << 72)
    return beats
