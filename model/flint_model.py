"""Reference model of the Flint-HSE track-seeding engine."""

import argparse
import sys
from dataclasses import dataclass, field, replace

X_TAGS = (0, 3, 4, 7, 8, 11)
STEREO_TAGS = (1, 2, 5, 6, 9, 10)
MAX_HITS = 128
CAND_LIMIT = 128
PARTNER_LIMIT = 8
MIDDLE_LIMIT = 8
WINDOW_LIMIT = 16
BIN_COUNT = 64
BIN_MAX = 15
COORD_MAX = 32767
COORD_MIN = -32768
COUNTER_MASK = (1 << 24) - 1

# revisions after netlist freeze, in build order
REVISIONS = ("base", "eco1", "eco", "eco3")
WIDE_CURVATURE = 32

# revisions with the sticky hits-dropped bit, and with dead x layers
DROPPED_REVISIONS = ("eco", "eco3")
DEAD_REVISIONS = ("eco3",)

COUNTER_NAMES = (
    "events",
    "hits_loaded",
    "hits_overflow",
    "hits_invalid",
    "candidates",
    "candidates_dropped",
    "tracks",
    "clones_dropped",
    "stereo_excess",
)

# seed layers (first, middle, last) and searched x layers of each case
CASE_SEED_LAYERS = ((0, 2, 4), (1, 3, 5))
CASE_SEARCH_LAYERS = ((1, 3, 5), (0, 2, 4))

DEFAULT_GEOMETRY = (
    ((-218, 185), (38, 6), (294, 339), (-243, 231), (-230, 207), (13, 1), (26, 3), (269, 282), (282, 310)),
    ((-294, 339), (-38, 6), (218, 185), (-282, 310), (-269, 282), (-26, 3), (-13, 1), (230, 207), (243, 231)),
)
DEFAULT_SLOPES = (38, -38, 35, -35, 32, -32)

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_SEED = 0x010
ADDR_SEARCH = 0x014
ADDR_STEREO = 0x018
ADDR_GEOM = 0x020
ADDR_SLOPE = 0x070
ADDR_COUNTERS = 0x080
ADDR_LOAD_STATUS = 0x0A4
ADDR_X_DEAD = 0x0A8

# x layers 1, 3, 5 seed case 1, and 0, 2, 4 seed case 0
DEAD_ODD_MASK = 0b101010
DEAD_EVEN_MASK = 0b010101


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(COORD_MIN, min(COORD_MAX, value))


@dataclass(frozen=True)
class Config:
    window: int = 256
    tol_mid: int = 32
    tol_search: int = 16
    margin: int = 64
    ywin: int = 2048
    y_min: int = 3
    geometry: tuple = DEFAULT_GEOMETRY
    slopes: tuple = DEFAULT_SLOPES
    x_dead: int = 0

    def registers(self):
        """Register address and value pairs that program this set."""
        words = [
            (ADDR_SEED, (self.window & 0xFFFF) | (self.tol_mid & 0xFFF) << 16),
            (ADDR_SEARCH, (self.tol_search & 0xFFF) | (self.margin & 0xFFF) << 16),
            (ADDR_STEREO, (self.ywin & 0xFFF) | (self.y_min & 0xF) << 16),
        ]
        for case in range(2):
            for i, (b, c) in enumerate(self.geometry[case]):
                words.append((ADDR_GEOM + 36 * case + 4 * i, (b & 0xFFF) | (c & 0xFFF) << 16))
        for r in range(3):
            low, high = self.slopes[2 * r], self.slopes[2 * r + 1]
            words.append((ADDR_SLOPE + 4 * r, (low & 0xFFF) | (high & 0xFFF) << 16))
        return words

    def written(self, address, value):
        """The set after one staging-register write."""
        value &= 0xFFFFFFFF
        if address == ADDR_SEED:
            return replace(self, window=value & 0xFFFF, tol_mid=(value >> 16) & 0xFFF)
        if address == ADDR_SEARCH:
            return replace(self, tol_search=value & 0xFFF, margin=(value >> 16) & 0xFFF)
        if address == ADDR_STEREO:
            return replace(self, ywin=value & 0xFFF, y_min=(value >> 16) & 0xF)
        if ADDR_GEOM <= address < ADDR_GEOM + 72 and address % 4 == 0:
            case, i = divmod((address - ADDR_GEOM) // 4, 9)
            geometry = [list(row) for row in self.geometry]
            geometry[case][i] = (signed(value, 12), signed(value >> 16, 12))
            return replace(self, geometry=tuple(tuple(row) for row in geometry))
        if ADDR_SLOPE <= address < ADDR_SLOPE + 12 and address % 4 == 0:
            r = (address - ADDR_SLOPE) // 4
            slopes = list(self.slopes)
            slopes[2 * r] = signed(value, 12)
            slopes[2 * r + 1] = signed(value >> 16, 12)
            return replace(self, slopes=tuple(slopes))
        if address == ADDR_X_DEAD:
            return replace(self, x_dead=value & 0x3F)
        return self


def hit_word(last, tag, coordinate, ident=0):
    return (last & 1) << 36 | (tag & 0xF) << 32 | (coordinate & 0xFFFF) << 16 | (ident & 0xFFFF)


@dataclass
class Event:
    number: int
    layers: list = field(default_factory=lambda: [[] for _ in range(12)])

    def coords(self, tag):
        return [c for c, _ in self.layers[tag]]


@dataclass
class Track:
    case: int
    candidate: int
    indices: list
    missing: int
    near_cut: bool
    y_valid: bool
    y_bin: int
    y_peak: int
    word: int = 0
    other_missing: int = 0

    def hitless_layers(self):
        """The missing layer and the layers that bits 43:42 mark, lower of the other two searched layers first."""
        if self.missing == 7:
            return set()
        others = [j for j in CASE_SEARCH_LAYERS[self.case] if j != self.missing]
        return {self.missing} | {others[b] for b in range(2) if self.other_missing >> b & 1}

    def found_hits(self):
        hitless = self.hitless_layers()
        return {(j, self.indices[j]) for j in range(6) if j not in hitless}

    def shares_with(self, other):
        return len(self.found_hits() & other.found_hits())


@dataclass
class EventResult:
    number: int
    cut: int
    candidates: int
    candidates_dropped: int
    tracks: list
    sent: list
    clones_dropped: int
    stereo_excess: int
    trailer: int
    case_candidates: tuple = (0, 0)
    case1_duplicates: int = 0


# loading

def split_events(words):
    """Hit words to events, with the load counters."""
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    events = []
    current = Event(0)
    for word in words:
        last = (word >> 36) & 1
        tag = (word >> 32) & 0xF
        coordinate = signed(word >> 16, 16)
        ident = word & 0xFFFF
        if tag < 12:
            if len(current.layers[tag]) < MAX_HITS:
                current.layers[tag].append((coordinate, ident))
                counters["hits_loaded"] += 1
            else:
                counters["hits_overflow"] += 1
        elif tag < 15:
            counters["hits_invalid"] += 1
        if last:
            counters["events"] += 1
            events.append(current)
            current = Event(len(events))
    return events, counters


# bisection over one stored layer

def entry(layer, index):
    return layer[index] if index < len(layer) else COORD_MAX


def bisect(layer, target):
    """Seven bisection probes and a last one at the insertion point: insertion point and probed indices."""
    pos = 0
    probed = []
    for step in (64, 32, 16, 8, 4, 2, 1):
        index = pos + step - 1
        probed.append(index)
        if entry(layer, index) < target:
            pos += step
    probed.append(pos)
    return pos, probed


def nearest(layer, prediction):
    """Nearest probed hit: (index, residual) or None for an empty layer."""
    _, probed = bisect(layer, prediction)
    best = None
    for index in probed:
        if index >= len(layer):
            continue
        residual = abs(layer[index] - prediction)
        if best is None or (residual, index) < (best[1], best[0]):
            best = (index, residual)
    return best


def search_tolerance(candidate, config, revision):
    """Tolerance of the found test and the case-1 duplicate rule for one candidate."""
    if revision != "base" and abs(candidate["c"]) > WIDE_CURVATURE:
        return 2 * config.tol_search
    return config.tol_search


def predict(candidate, b_const, c_const):
    a, b, c = candidate["a"], candidate["b"], candidate["c"]
    return saturate16(a + ((b_const * b + c_const * c) >> 9))


# seeding

def seed_case(event_layers, case, first_indices, config):
    """All candidates of one case in formation order, before the limit."""
    first_layer, middle_layer, last_layer = (event_layers[j] for j in CASE_SEED_LAYERS[case])
    half = config.window >> 1
    out = []
    for i_first in first_indices:
        xf = first_layer[i_first]
        partners = [i for i, xl in enumerate(last_layer) if abs(xl - xf) <= config.window][:PARTNER_LIMIT]
        low = xf - half - config.tol_mid
        high = xf + half + config.tol_mid
        middles = [i for i, xm in enumerate(middle_layer) if low <= xm <= high][:MIDDLE_LIMIT]
        for i_last in partners:
            xl = last_layer[i_last]
            mid = (xf + xl) >> 1
            best = None
            for i in middles:
                distance = abs(middle_layer[i] - mid)
                if best is None or distance < best[1]:
                    best = (i, distance)
            if best is None or best[1] > config.tol_mid:
                continue
            xm = middle_layer[best[0]]
            out.append({
                "case": case,
                "seeds": (i_first, best[0], i_last),
                "a": xm,
                "b": xl - xf,
                "c": xf + xl - 2 * xm,
            })
    return out


# y line

def y_line(candidate, case, event, config):
    bins = [0] * BIN_COUNT
    excess = 0
    for l, tag in enumerate(STEREO_TAGS):
        layer = event.coords(tag)
        b_const, c_const = config.geometry[case][3 + l]
        p = predict(candidate, b_const, c_const)
        start, _ = bisect(layer, p - config.ywin)
        window = [u for u in layer[start:] if p - config.ywin <= u <= p + config.ywin]
        if len(window) > WINDOW_LIMIT:
            excess += 1
        for u in window[:WINDOW_LIMIT]:
            y_bin = (((u - p) * config.slopes[l]) >> 12) + 32
            if 0 <= y_bin < BIN_COUNT:
                bins[y_bin] = min(BIN_MAX, bins[y_bin] + 1)
    peak = max(bins)
    return bins.index(peak), peak, excess


def track_word(track, sequence):
    word = (sequence & 0xF) << 59 | track.case << 58 | track.missing << 55
    word |= int(track.y_valid) << 54 | track.y_bin << 48 | track.y_peak << 44 | track.other_missing << 42
    for j in range(6):
        word |= (track.indices[j] & 0x7F) << (7 * j)
    return word


def trailer_word(sequence, sent, candidates):
    return 1 << 63 | (sequence & 0xF) << 59 | (sent & 0x1FF) << 50 | (candidates & 0x1FF) << 41


def send_order(tracks):
    """Model's own order of search ends: the two cases alternate, candidates in formation order."""
    by_case = [[t for t in tracks if t.case == case] for case in range(2)]
    order = []
    for k in range(max(len(by_case[0]), len(by_case[1]), 0)):
        for case in range(2):
            if k < len(by_case[case]):
                order.append(by_case[case][k])
    return order


def clone_filter(ordered):
    sent = []
    listed = []
    dropped = 0
    for track in ordered:
        if track.near_cut:
            if len(listed) < 16:
                if any(track.shares_with(other) >= 4 for other in listed):
                    dropped += 1
                    continue
                listed.append(track)
        sent.append(track)
    return sent, dropped


def check_sent(tracks, sent_words):
    """Problems of a received track list against the model's tracks, by the clone rule."""
    problems = []
    by_word = {t.word: t for t in tracks}
    received = []
    for word in sent_words:
        if word not in by_word:
            problems.append(f"track word {word:016x} is not in the model's list")
        elif by_word[word] in received:
            problems.append(f"track word {word:016x} arrives twice")
        else:
            received.append(by_word[word])
    listed = []
    for track in received:
        if not track.near_cut:
            continue
        if len(listed) < 16:
            twin = next((o for o in listed if track.shares_with(o) >= 4), None)
            if twin is not None:
                problems.append(f"clones {twin.word:016x} and {track.word:016x} both sent")
            listed.append(track)
    for track in tracks:
        if track in received:
            continue
        if not track.near_cut or not any(track.shares_with(o) >= 4 for o in listed):
            problems.append(f"track word {track.word:016x} is missing")
    return problems


# one event

def process_event(event, config, revision="base"):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    layers = [event.coords(tag) for tag in X_TAGS]
    dead = config.x_dead if revision in DEAD_REVISIONS else 0
    dead_odd = bool(dead & DEAD_ODD_MASK)
    dead_even = bool(dead & DEAD_EVEN_MASK)

    n0 = len(layers[0])
    m = n0 >> 1
    cut = layers[0][m] if n0 > 0 else COORD_MIN

    # A dead triplet layer of one case alone hands every seed to the other case. Case 1 then runs as for an empty
    # tag-0 layer, while case 0 keeps the cut for its near-cut flags.
    if dead_even and not dead_odd:
        m, cut = 0, COORD_MIN
    floor = max(COORD_MIN, cut - config.margin)
    firsts = (list(range(m)), [i for i, x in enumerate(layers[1]) if x >= floor])
    if dead_odd and not dead_even:
        firsts = (list(range(n0)), [])
    formed = []
    dropped = 0
    case_counts = []
    for case in range(2):
        all_candidates = seed_case(layers, case, firsts[case], config)
        kept = all_candidates[:CAND_LIMIT]
        for number, candidate in enumerate(kept):
            candidate["number"] = number
        case_counts.append(len(kept))
        dropped += len(all_candidates) - len(kept)
        formed.extend(kept)

    tracks = []
    duplicates = 0
    excess = 0
    for candidate in formed:
        case = candidate["case"]
        tol = search_tolerance(candidate, config, revision)
        indices = [0] * 6
        for j, index in zip(CASE_SEED_LAYERS[case], candidate["seeds"]):
            indices[j] = index
        found = {}
        predictions = {}
        for i, j in enumerate(CASE_SEARCH_LAYERS[case]):
            p = predict(candidate, *config.geometry[case][i])
            predictions[j] = p
            hit = nearest(layers[j], p)
            if hit is not None and hit[1] <= tol:
                found[j] = hit[0]
                indices[j] = hit[0]

        # a dead searched layer counts as found, but one searched hit of its own is needed
        searched = CASE_SEARCH_LAYERS[case]
        counted = [j for j in searched if j in found or dead >> j & 1]
        if len(counted) < 2 or not found:
            continue
        hitless = [j for j in searched if j not in found]
        live_hitless = [j for j in hitless if j not in counted]
        missing = (live_hitless + hitless + [7])[0]
        others = [j for j in searched if j != missing]
        other_missing = 0 if missing == 7 else sum(1 << b for b in range(2) if others[b] in hitless)

        if case == 1:
            p0 = predictions[0]
            if 0 in found and found[0] < m:
                duplicates += 1
                continue
            if m >= 1 and abs(layers[0][m - 1] - p0) <= tol:
                duplicates += 1
                continue
            x0 = layers[0][found[0]] if 0 in found else p0
        else:
            x0 = layers[0][candidate["seeds"][0]]
        near_cut = abs(x0 - cut) <= config.margin

        y_bin, peak, track_excess = y_line(candidate, case, event, config)
        excess += track_excess
        track = Track(case, candidate["number"], indices, missing, near_cut, peak >= config.y_min, y_bin, peak,
                      other_missing=other_missing)
        track.word = track_word(track, event.number)
        tracks.append(track)

    sent, clones = clone_filter(send_order(tracks))
    return EventResult(
        number=event.number,
        cut=cut,
        candidates=len(formed),
        candidates_dropped=dropped,
        tracks=tracks,
        sent=sent,
        clones_dropped=clones,
        stereo_excess=excess,
        trailer=trailer_word(event.number, len(sent), len(formed)),
        case_candidates=tuple(case_counts),
        case1_duplicates=duplicates,
    )


def config_schedule(writes, base=None):
    """Register writes tagged with their first event to a list of (first event, set)."""
    config = base or Config()
    schedule = [(0, config)]
    for event, address, value in writes:
        config = config.written(address, value)
        if schedule[-1][0] == event:
            schedule[-1] = (event, config)
        else:
            schedule.append((event, config))
    return schedule


def run(words, writes=(), revision="base"):
    """Whole case: per-event results and the final counters."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    events, counters = split_events(words)
    overflowed = counters["hits_overflow"] > 0
    schedule = config_schedule(writes)
    results = []
    for event in events:
        config = [c for first, c in schedule if first <= event.number][-1]
        result = process_event(event, config, revision)
        results.append(result)
        counters["candidates"] += result.candidates
        counters["candidates_dropped"] += result.candidates_dropped
        counters["tracks"] += len(result.sent)
        counters["clones_dropped"] += result.clones_dropped
        counters["stereo_excess"] += result.stereo_excess
    counters = {name: value & COUNTER_MASK for name, value in counters.items()}

    # The model never clears the sticky bit, so it is set by any overflow, also one that wrapped the counter.
    if revision in DROPPED_REVISIONS:
        counters["hits_dropped"] = int(overflowed)
    return results, counters


def core_read(address, counters, revision="base", core_in_reset=False):
    """pslverr and read data of an APB read of a register that the core keeps.

    counters is what run gives for the revision. The model has no time, so the read is taken to come long after the
    last drop, clear or core reset, when the register file's synchronizer has passed the bit on.
    """
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    if ADDR_COUNTERS <= address < ADDR_COUNTERS + 4 * len(COUNTER_NAMES) and address % 4 == 0:
        if core_in_reset:
            return 1, 0
        return 0, counters[COUNTER_NAMES[(address - ADDR_COUNTERS) // 4]]

    # LOAD_STATUS needs no core: rst_n clears the bit, and the read never fails
    if address == ADDR_LOAD_STATUS:
        if revision not in DROPPED_REVISIONS or core_in_reset:
            return 0, 0
        return 0, counters["hits_dropped"]
    raise ValueError(f"register {address:03x} is not kept in the core")


# vector files

KIND_EVENT = 0x01
KIND_TRACK = 0x02
KIND_NEAR = 0x03
KIND_TRAILER = 0x04


def expect_words(results):
    words = []
    for result in results:
        words.append(KIND_EVENT << 64 | (result.number & 0xFFFF) << 48 | len(result.tracks) << 32)
        for track in result.tracks:
            kind = KIND_NEAR if track.near_cut else KIND_TRACK
            words.append(kind << 64 | track.word)
        words.append(KIND_TRAILER << 64 | result.trailer)
    return words


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    count = values[0]
    if len(values) != count + 1:
        raise ValueError(f"{path}: header says {count} words, file holds {len(values) - 1}")
    return values[1:]


def read_config(path):
    return [(w >> 48 & 0xFFFF, w >> 32 & 0xFFFF, w & 0xFFFFFFFF) for w in read_hex(path)
            if (w >> 32 & 0xFFFF) != ADDR_CTRL]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a hit vector file.")
    parser.add_argument("hits", help="NAME.hits.hex")
    parser.add_argument("--config", help="NAME.config.hex")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="design revision (default base)")
    args = parser.parse_args(argv)
    writes = read_config(args.config) if args.config else []
    results, counters = run(read_hex(args.hits), writes, args.revision)
    for result in results:
        print(f"event {result.number}: cut {result.cut} candidates {result.case_candidates[0]}+"
              f"{result.case_candidates[1]} dropped {result.candidates_dropped} tracks {len(result.tracks)} "
              f"sent {len(result.sent)} excess {result.stereo_excess}")
        for track in result.tracks:
            print(f"  {track.word:016x} case {track.case} missing {track.missing} near {int(track.near_cut)} "
                  f"y {track.y_bin}/{track.y_peak}")
    for name in COUNTER_NAMES:
        print(f"{name} {counters[name]}")
    if "hits_dropped" in counters:
        print(f"hits_dropped {counters['hits_dropped']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
