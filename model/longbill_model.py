# ------------------------------------------------------------------
# longbill_model.py    Port-level reference model of longbill_tf
# ------------------------------------------------------------------

import bisect
from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

# Core edge e lies at (e - 0.5) clock periods and cycle e follows it. The
# testbench drives inputs and samples outputs in mid-cycle, so a value set
# in cycle e - 1 is seen at edge e, and a reset asserted in cycle a acts
# before edge a + 1. The ring phase keeps ring edges off core edges.

LANES           = 3
SEEDS_PER_LANE  = 32
OUTER_KEEP      = 16
TABLE_ENTRIES   = 16
MARK_SPACING    = 128
OUTPUT_LATENCY  = 176
CORE_PERIOD_NS  = 7.0
RING_PERIOD_NS  = 50.0
RING_PHASE_NS   = 25.25
RING_WORDS      = 12
RING_BITS       = 32 * RING_WORDS
REVISIONS       = {"A": 0xA, "B": 0xB}

# cut transfer settles in the core within this many edges
CUT_SETTLE      = 90

# ring cycles a snapshot may be old, with slack
SNAPSHOT_AGE    = 14
COUNTER_SLACK   = 8

# ring cycles from the core leaving reset to its first snapshot in the image
RESET_SNAPSHOT  = 4

# ring edges after a ring reset at which the counter image still reads zero
IMAGE_CLEAR     = 2

COUNTER_NAMES = [
    "frames", "markers_ignored", "hits_accepted", "hits_late",
    "eof_late", "discarded", "outer_overflow", "bin_overflow_p1",
    "bin_overflow_p2", "seed_overflow", "seeds_fitted", "candidates",
    "chi_rejected", "tracks_lost", "tracks_replaced", "tracks_sent",
]
COUNTER = {name: index for index, name in enumerate(COUNTER_NAMES)}

OPEN, WAIT, LATE = "open", "wait", "late"

# CUT_CHI bits of the revision B flag clears, and the status bits of the flags
CLEAR_SHIFT     = 12
FLAG_BITS       = {1: 3, 2: 7}

# core edges before an update free of other cut transfers, so that its
# clear lands in a known cycle
CLEAR_QUIET     = 110


# ------------------------------------------------------------------
# Cut sets
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Cuts:
    seed_dcol:  int = 48
    seed_drow:  int = 48
    seed_dtime: int = 6
    fine_dcol:  int = 6
    fine_drow:  int = 6
    fine_dtime: int = 3
    chi_cut:    int = 200
    reserved:   tuple = (0, 0, 0)

    def words(self):
        word0 = self.seed_dcol | (self.seed_drow << 10) | (self.seed_dtime << 20)
        word1 = self.fine_dcol | (self.fine_drow << 8) | (self.fine_dtime << 16)
        word2 = self.chi_cut
        return [word0 | (self.reserved[0] << 28),
                word1 | (self.reserved[1] << 24),
                word2 | (self.reserved[2] << 12)]

    def behaviour(self):
        return (self.seed_dcol, self.seed_drow, self.seed_dtime,
                self.fine_dcol, self.fine_drow, self.fine_dtime, self.chi_cut)

    @staticmethod
    def from_words(words):
        return Cuts(seed_dcol=words[0] & 0x3FF,
                    seed_drow=(words[0] >> 10) & 0x3FF,
                    seed_dtime=(words[0] >> 20) & 0xFF,
                    fine_dcol=words[1] & 0xFF,
                    fine_drow=(words[1] >> 8) & 0xFF,
                    fine_dtime=(words[1] >> 16) & 0xFF,
                    chi_cut=words[2] & 0xFFF,
                    reserved=(words[0] >> 28, words[1] >> 24, words[2] >> 12))


RESET_CUTS = Cuts()


# ------------------------------------------------------------------
# Hit fields and arithmetic
# ------------------------------------------------------------------

def hit_word(column, row, time, flags=0):
    return (column << 22) | (row << 12) | (time << 4) | flags


def hit_fields(word):
    return (word >> 22) & 0x3FF, (word >> 12) & 0x3FF, (word >> 4) & 0xFF, word & 0xF


def predict(outer0, outer3):
    c0, r0, t0, _ = hit_fields(outer0)
    c3, r3, t3, _ = hit_fields(outer3)
    plane1 = ((2 * c0 + c3 + 1) // 3, (2 * r0 + r3 + 1) // 3)
    plane2 = ((c0 + 2 * c3 + 1) // 3, (r0 + 2 * r3 + 1) // 3)
    return plane1, plane2, (t0 + t3) // 2


def window(predicted_column):
    bin_index = predicted_column >> 3
    if predicted_column & 4:
        return (126, 127) if bin_index == 127 else (bin_index, bin_index + 1)
    return (0, 1) if bin_index == 0 else (bin_index - 1, bin_index)


def choose(bins, predicted, predicted_time, cuts):
    """Chosen (identity, word) of one inner plane, or None."""
    pc, pr = predicted
    best = None
    for bin_index in window(pc):
        slots = bins.get(bin_index, [])
        for slot, word in enumerate(slots):
            c, r, t, _ = hit_fields(word)
            if abs(c - pc) > cuts.fine_dcol:
                continue
            if abs(r - pr) > cuts.fine_drow:
                continue
            if abs(t - predicted_time) > cuts.fine_dtime:
                continue
            distance = abs(c - pc) + abs(r - pr)
            if best is None or distance < best[0]:
                best = (distance, (bin_index << 1) | slot, word)
    return None if best is None else (best[1], best[2])


def fit_view(x0, x1, x2, x3):
    intercept = x0 + x1 + x2 + x3
    slope = (3 * x3 + x2 - x1 - 3 * x0 + 10) // 20
    q = x0 - x1 - x2 + x3
    c = -x0 + 3 * x1 - 3 * x2 + x3
    return intercept, slope, q, c


def fit(words, frame):
    fields = [hit_fields(word) for word in words]
    ci, cs, cq, cc = fit_view(*[f[0] for f in fields])
    ri, rs, rq, rc = fit_view(*[f[1] for f in fields])
    chi = min(4095, (5 * cq * cq + 5 * rq * rq + cc * cc + rc * rc) // 20)
    flags = 0
    for f in fields:
        flags |= f[3]
    track = ((frame & 0xF) << 60) | ((ci & 0xFFF) << 48) | ((cs & 0x3FF) << 38) \
        | ((ri & 0xFFF) << 26) | ((rs & 0x3FF) << 16) | (chi << 4) | flags
    return track, chi


# ------------------------------------------------------------------
# Frame processing
# ------------------------------------------------------------------

@dataclass
class FrameResult:
    tracks: list
    events: list          # (counter, offset from the closing marker)
    seeds: int
    pass_bits: int


def competes(kept, identity, revision="A"):
    """Whether a candidate competes with a kept track. Identities are
    (plane 0, plane 1, plane 2, plane 3). In revision B a single shared
    hit on an inner plane is a close pair, which does not compete."""
    same = [a == b for a, b in zip(kept, identity)]
    if revision == "B":
        return same[0] or same[3] or (same[1] and same[2])
    return any(same)


def process_frame(frame, outer0, outer3, inner, cuts, revision="A"):
    """outer0/outer3: hit words in arrival order (at most 16 kept).
    inner: {1: {bin: [words]}, 2: {...}}. Returns a FrameResult."""
    events = []
    pass_list = []
    for i, h0 in enumerate(outer0):
        c0, r0, t0, _ = hit_fields(h0)
        for j, h3 in enumerate(outer3):
            c3, r3, t3, _ = hit_fields(h3)
            if abs(c3 - c0) <= cuts.seed_dcol and abs(r3 - r0) <= cuts.seed_drow \
                    and abs(t3 - t0) <= cuts.seed_dtime:
                pass_list.append((i, j))
    limit = SEEDS_PER_LANE * LANES
    issued = pass_list[:limit]
    if len(pass_list) > limit:
        events.append(("seed_overflow", 5))

    table = [None] * TABLE_ENTRIES
    for k, (i, j) in enumerate(issued):
        issue = 5 + (k % LANES) + 4 * (k // LANES)
        events.append(("seeds_fitted", issue))
        plane1, plane2, pt = predict(outer0[i], outer3[j])
        chosen1 = choose(inner[1], plane1, pt, cuts)
        chosen2 = choose(inner[2], plane2, pt, cuts)
        if chosen1 is None or chosen2 is None:
            continue
        track, chi = fit([outer0[i], chosen1[1], chosen2[1], outer3[j]], frame)
        if chi > cuts.chi_cut:
            events.append(("chi_rejected", issue + 15))
            continue
        events.append(("candidates", issue + 15))
        identity = (i, chosen1[0], chosen2[0], j)
        shared = [e for e, entry in enumerate(table)
                  if entry is not None and competes(entry[0], identity, revision)]
        decide = issue + 18
        if not shared:
            free = [e for e, entry in enumerate(table) if entry is None]
            table[free[0]] = (identity, chi, track)
        elif all(chi < table[e][1] for e in shared):
            for e in shared:
                table[e] = None
            table[shared[0]] = (identity, chi, track)
            events.append(("tracks_replaced", decide))
        else:
            events.append(("tracks_lost", decide))

    tracks = [entry[2] for entry in table if entry is not None]
    for k in range(len(tracks)):
        events.append(("tracks_sent", OUTPUT_LATENCY + k))
    return FrameResult(tracks, events, len(issued), len(pass_list))


# ------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------

@dataclass
class RingOp:
    """One ring program entry: a capture at edge start (if capture), then
    384 shifts, then an update (if write is given). The shifts send the
    words of write, or the chain's own bits back when write is None. The
    extra flags raise ring_update or ring_shift together with the
    capture, or ring_shift together with the update."""
    start:          int
    capture:        bool = True
    write:          list = None
    capture_update: bool = False
    capture_shift:  bool = False
    update_shift:   bool = False

    def edges(self):
        return int(self.capture) + RING_BITS + int(self.write is not None)


@dataclass
class Stimulus:
    links:       list                        # four lists of (due, eof, data)
    marks:       list                        # (first edge, length) of frame_mark high
    core_resets: list                        # (assert cycle, release cycle)
    ring_resets: list = field(default_factory=list)
    ring_ops:    list = field(default_factory=list)
    test_mode:   list = field(default_factory=list)   # (raise cycle, lower cycle)
    end_cycle:   int = 0
    period_ns:   float = CORE_PERIOD_NS


def core_edge_before(time_ns, period=CORE_PERIOD_NS):
    """Number of the last core edge at or before time_ns."""
    return int((time_ns + 0.5 * period) // period)


def ring_time(ring_edge):
    return RING_PHASE_NS + RING_PERIOD_NS * ring_edge


def clear_cycle(ring_edge, period=CORE_PERIOD_NS):
    """Core cycle of the copy load, and so of the flag clear, for an
    update at a ring edge while the handshake is idle. The request rises
    at the next ring edge and reaches the core through two synchronizer
    flops."""
    return core_edge_before(ring_time(ring_edge + 1), period) + 2


def ring_edge_after(time_ns):
    """First ring edge strictly after time_ns."""
    r = int((time_ns - RING_PHASE_NS) // RING_PERIOD_NS) + 1
    while ring_time(r) <= time_ns:
        r += 1
    while r > 0 and ring_time(r - 1) > time_ns:
        r -= 1
    return r


# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

class Model:
    def __init__(self, stimulus, revision="A"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.stimulus = stimulus
        self.period = stimulus.period_ns
        self.end = stimulus.end_cycle
        self.ready = {}                      # cycle -> 4-bit ready vector
        self.tracks = {}                     # cycle -> (track word, closing marker)
        self.events = []                     # (edge, counter, origin edge)
        self.frames = []                     # per closed frame: dict
        self.ring_reads = []                 # per capture read: dict
        self.cut_events = []                 # (start edge, settle edge, Cuts)
        self.updates = []                    # (ring edge, start, settle, cut words)
        self.mark_edges = []                 # accepted markers after the drain
        self.drain_intervals = []            # (first edge, last edge)
        self.reset_intervals = []            # (assert cycle, first edge out of reset)
        self.ambiguous_frames = []

    def _bypassed(self, release, settle):
        """Whether test_mode takes a reset released in this cycle past its
        synchronizer. test_mode must hold its level from the release for
        the settle cycles that the synchronizer would take."""
        for high, low in self.stimulus.test_mode:
            if high < release and low > release + settle:
                return True
            if release <= high <= release + settle or release <= low <= release + settle:
                raise ValueError(f"test_mode changes within {settle} cycles of the reset "
                                 f"release in cycle {release}")
        return False

    # core reset: assert in cycle a, release in cycle b, core leaves reset at
    # b + 2, or at b itself with test_mode high
    def _reset_windows(self):
        windows = []
        for a, b in self.stimulus.core_resets:
            windows.append((a, b if self._bypassed(b, 3) else b + 2))
        return sorted(windows)

    def run(self):
        self._run_ring_side()
        self._run_core()
        self.flag_clears = self._flag_clears()
        self.drops = {plane: sorted(d for d, name, _ in self.events
                                    if name == f"bin_overflow_p{plane}")
                      for plane in (1, 2)}
        self._ring_expectations()
        return self

    # --------------------------------------------------------------
    # Ring domain: chain, cut registers, transfers
    # --------------------------------------------------------------

    def _ring_reset_edges(self):
        """Ring edges at which the ring domain is in reset."""
        spans = []
        for a, b in self.stimulus.ring_resets:
            first = ring_edge_after(a * self.period)
            release = ring_edge_after(b * self.period)
            settle = int(3 * RING_PERIOD_NS / self.period) + 1
            last = release - 1 if self._bypassed(b, settle) else release + 1
            spans.append((first, last, a, b))
        return spans

    def _ring_in_reset(self, r, spans):
        return any(first <= r <= last for first, last, _, _ in spans)

    def _run_ring_side(self):
        spans = self._ring_reset_edges()
        commands = {}
        self.read_plan = []
        for index, op in enumerate(self.stimulus.ring_ops):
            r = op.start
            if op.capture:
                commands[r] = ((1, 0, 0, 0), index, "capture")
                r += 1
            for bit in range(RING_BITS):
                si = None
                if op.write is not None:
                    si = (op.write[bit // 32] >> (bit % 32)) & 1
                commands[r] = ((0, 0, 1, si), index, "shift")
                r += 1
            if op.write is not None:
                commands[r] = ((0, 1, 0, 0), index, "update")

        chain = 0
        cut_words = RESET_CUTS.words()
        last_ring_edge = max(list(commands.keys()) + [0]) + 2
        self.ring_cut_history = [(-1, list(cut_words))]
        reads = {}
        pending_settle = -1
        for r in range(0, last_ring_edge + 1):
            time_ns = ring_time(r)
            core_edge = core_edge_before(time_ns, self.period)
            # reset assertion acts before this edge
            for first, last, a, b in spans:
                if r == first:
                    chain = 0
                    cut_words = RESET_CUTS.words()
                    self.ring_cut_history.append((r, list(cut_words)))
                    settle = core_edge_before(ring_time(last + 2), self.period) + CUT_SETTLE
                    self.cut_events.append((a, settle, RESET_CUTS))
                    pending_settle = settle
            entry = commands.get(r)
            if self._ring_in_reset(r, spans):
                if entry is not None:
                    raise ValueError(f"ring command at ring edge {r} during ring reset")
                continue
            if entry is None:
                continue
            (capture, update, shift, si), index, what = entry
            if capture:
                reads.setdefault(index, {"edge": r, "core_edge": core_edge,
                                         "bits": [], "cut_words": list(cut_words)})
                chain = self._capture_value(cut_words)
            elif update:
                cut_words = [(chain >> (32 * w)) & 0xFFFFFFFF for w in range(3)]
                self.ring_cut_history.append((r, list(cut_words)))
                start = core_edge
                settle = max(start + CUT_SETTLE, pending_settle + CUT_SETTLE // 2)
                self.cut_events.append((start, settle, Cuts.from_words(cut_words)))
                self.updates.append((r, start, settle, list(cut_words)))
                pending_settle = settle
            elif shift:
                bit0 = chain & 1
                op = self.stimulus.ring_ops[index]
                if not op.capture and op.write is None and index not in reads:
                    reads[index] = {"edge": r, "core_edge": core_edge, "bits": [],
                                    "cut_words": list(cut_words), "peek": True}
                if index in reads:
                    reads[index]["bits"].append(bit0)
                if si is None:
                    si = bit0
                chain = (chain >> 1) | (si << (RING_BITS - 1))
        self.read_plan = [reads[k] for k in sorted(reads)]

    def _capture_value(self, cut_words):
        # status and counter bits are left at zero here, so a read without
        # a capture is only planned after a write; captures are checked
        # through the masks and bounds worked out after the core run
        value = 0
        for w in range(3):
            value |= cut_words[w] << (32 * w)
        return value

    def ring_cuts_at(self, core_edge):
        """Ring cut words in force at a core edge."""
        words = self.ring_cut_history[0][1]
        for r, value in self.ring_cut_history[1:]:
            if core_edge_before(ring_time(r), self.period) <= core_edge:
                words = value
        return Cuts.from_words(words)

    # --------------------------------------------------------------
    # Core cut copy
    # --------------------------------------------------------------

    def _core_cut_options(self, edge):
        events = list(self.cut_events)
        for a, left in self._reset_windows():
            events.append((a, a, RESET_CUTS))
            events.append((a, left + CUT_SETTLE, self.ring_cuts_at(left)))
        events.sort(key=lambda item: item[0])
        options = {RESET_CUTS.behaviour(): RESET_CUTS}
        for start, settle, cuts in events:
            if edge >= settle:
                options = {cuts.behaviour(): cuts}
            elif edge >= start:
                options[cuts.behaviour()] = cuts
        return list(options.values())

    # --------------------------------------------------------------
    # Core domain
    # --------------------------------------------------------------

    def _run_core(self):
        stim = self.stimulus
        windows = self._reset_windows()
        self.reset_intervals = windows
        mark_high = set()
        for first, length in stim.marks:
            for e in range(first, first + length):
                mark_high.add(e)
        queues = [list(items) for items in stim.links]
        for q in queues:
            q.sort(key=lambda item: item[0])
        heads = [0, 0, 0, 0]

        def in_reset(e):
            return any(a + 1 <= e <= left for a, left in windows)

        state = [None] * 4
        drain = False
        last_accept = None
        open_frame = None
        frame_hits = None
        frame_open_edge = None
        ready = [0, 0, 0, 0]
        self.ready[0] = 0
        self.transfers = []
        pending_frames = []

        for e in range(1, self.end + 1):
            if in_reset(e):
                state = [None] * 4
                drain = False
                last_accept = None
                open_frame = None
                ready = [0, 0, 0, 0]
                self._store_ready(e, ready)
                continue
            if any(w[1] == e - 1 for w in windows):
                # first edge out of reset: links become ready, drain begins
                last_accept = e - 1
                drain = True
                self.drain_intervals.append([e, None])
            transfer = [False] * 4
            items = [None] * 4
            for l in range(4):
                if heads[l] < len(queues[l]) and queues[l][heads[l]][0] <= e:
                    if ready[l]:
                        transfer[l] = True
                        items[l] = queues[l][heads[l]]
                        heads[l] += 1
            accepted = False
            if e in mark_high and last_accept is not None:
                if e - last_accept >= MARK_SPACING:
                    accepted = True
                    last_accept = e
                else:
                    self._event(e, "markers_ignored")

            new_ready = [1, 1, 1, 1]
            if drain:
                for l in range(4):
                    if transfer[l]:
                        self._event(e, "discarded")
                        self.transfers.append((e, l, items[l], "discarded"))
                if accepted:
                    drain = False
                    self.drain_intervals[-1][1] = e
                    state = [OPEN] * 4
                    open_frame = 0
                    frame_hits = self._new_frame_hits()
                    frame_open_edge = e
                ready = new_ready
                self._store_ready(e, ready)
                continue

            for l in range(4):
                before = state[l]
                is_hit = transfer[l] and not items[l][1]
                is_eof = transfer[l] and items[l][1]
                if before == OPEN:
                    if is_hit:
                        frame_hits[l].append((e, items[l][2]))
                        self._event(e, "hits_accepted")
                        self.transfers.append((e, l, items[l], "joined"))
                    if is_eof and not accepted:
                        state[l] = WAIT
                    elif is_eof and accepted:
                        state[l] = OPEN
                    elif accepted:
                        state[l] = LATE
                    if is_eof:
                        self.transfers.append((e, l, items[l], "eof"))
                elif before == WAIT:
                    if accepted:
                        state[l] = OPEN
                elif before == LATE:
                    if is_hit:
                        self._event(e, "hits_late")
                        self.transfers.append((e, l, items[l], "late"))
                    if is_eof:
                        self._event(e, "eof_late")
                        self.transfers.append((e, l, items[l], "eof_late"))
                    # a late end-of-frame at a marker leaves another frame owed
                    if is_eof and not accepted:
                        state[l] = OPEN
                if is_eof or before == WAIT:
                    new_ready[l] = 0

            if accepted:
                self._event(e, "frames")
                self.mark_edges.append(e)
                pending_frames.append((open_frame, frame_open_edge, e, frame_hits))
                open_frame += 1
                frame_hits = self._new_frame_hits()
                frame_open_edge = e
            ready = new_ready
            self._store_ready(e, ready)

        self._close_frames(pending_frames, windows)

    def _new_frame_hits(self):
        return [[], [], [], []]

    def _store_ready(self, e, ready):
        self.ready[e] = ready[0] | (ready[1] << 1) | (ready[2] << 2) | (ready[3] << 3)

    def _event(self, edge, name, origin=None):
        self.events.append((edge, name, edge if origin is None else origin))

    def _close_frames(self, pending, windows):
        for number, open_edge, mark, hits in pending:
            outer0 = []
            outer3 = []
            inner = {1: {}, 2: {}}
            for plane in (0, 3):
                kept = outer0 if plane == 0 else outer3
                for edge, word in hits[plane]:
                    if len(kept) < OUTER_KEEP:
                        kept.append(word)
                    else:
                        self._event(edge + 4, "outer_overflow", edge)
            for plane in (1, 2):
                for edge, word in hits[plane]:
                    slots = inner[plane].setdefault((word >> 25) & 0x7F, [])
                    if len(slots) < 2:
                        slots.append(word)
                    else:
                        self._event(edge + 4, f"bin_overflow_p{plane}", edge)
            options = self._core_cut_options(open_edge + 4)
            results = [process_frame(number, outer0, outer3, inner, cuts, self.revision)
                       for cuts in options]
            first = results[0]
            for other in results[1:]:
                if other.tracks != first.tracks or sorted(other.events) != sorted(first.events):
                    self.ambiguous_frames.append(number)
            for name, offset in first.events:
                self._event(mark + offset, name, mark)
            for k, track in enumerate(first.tracks):
                self.tracks[mark + OUTPUT_LATENCY + k] = (track, mark)
            self.frames.append({"number": number, "open": open_edge, "mark": mark,
                                "cuts": options, "result": first,
                                "hits": [len(h) for h in hits]})
        # a core reset loses what a closed frame had not yet sent
        for cycle, (track, mark) in list(self.tracks.items()):
            if any(mark <= a < cycle for a, _ in windows):
                del self.tracks[cycle]
        kept = []
        for edge, name, origin in self.events:
            if any(origin <= a < edge for a, _ in windows):
                continue
            kept.append((edge, name, origin))
        self.events = sorted(kept)

    # --------------------------------------------------------------
    # Counters and ring reads
    # --------------------------------------------------------------

    def counters_at(self, edge):
        """Counter values just after a core edge."""
        last_reset = -1
        for a, _ in self.reset_intervals:
            if a < edge:
                last_reset = max(last_reset, a)
        values = [0] * 16
        for event_edge, name, _ in self.events:
            if last_reset < event_edge <= edge:
                values[COUNTER[name]] += 1
        return [v & 0xFFFF for v in values]

    def in_drain(self, edge):
        return any(first <= edge and (last is None or edge <= last)
                   for first, last in self.drain_intervals)

    def core_out_of_reset(self, edge):
        if edge < 1:
            return False
        return not any(a + 1 <= edge <= left for a, left in self.reset_intervals)

    # --------------------------------------------------------------
    # Bin overflow flags, revision B
    # --------------------------------------------------------------

    def _flag_clears(self):
        """Per plane, the windows of core cycles in which a transfer that
        carries the plane's clear bit loads the core's copy, as (first,
        last, certain). An uncertain one may also not happen."""
        clears = {1: [], 2: []}
        spans = self._ring_reset_edges()
        for r, start, settle, words in self.updates:
            bits = (words[2] >> CLEAR_SHIFT) & 3
            if not bits:
                continue
            cycle = clear_cycle(r, self.period)
            quiet = start - CLEAR_QUIET
            busy = any(other != start and quiet <= other <= cycle + 2
                       for other, _, _ in self.cut_events)
            busy |= any(a <= cycle + 2 and left + CUT_SETTLE >= quiet
                        for a, left in self.reset_intervals)
            aborted = any(a <= cycle + 2 and b + CUT_SETTLE >= start
                          for _, _, a, b in spans)
            if busy or aborted:
                window = (start, settle + CUT_SETTLE, False)
            else:
                window = (cycle, cycle, True)
            for plane in (1, 2):
                if bits >> (plane - 1) & 1:
                    clears[plane].append(window)
        # the ring sends its cuts again after a core reset
        for a, left in self.reset_intervals:
            bits = (self.ring_cuts_at(left).words()[2] >> CLEAR_SHIFT) & 3
            for plane in (1, 2):
                if bits >> (plane - 1) & 1:
                    clears[plane].append((left, left + 2 * CUT_SETTLE, False))
        return clears

    def flag_values(self, plane, edge):
        """Values that a plane's flag may hold after a core edge. A drop
        in cycle d sets the flag at edge d + 1, and a clear in cycle k
        clears it at edge k + 1 unless a drop falls in cycle k too."""
        base = None
        for a, left in self.reset_intervals:
            if a < edge:
                if edge <= left:
                    return {0}
                base = left if base is None else max(base, left)
        drops = self.drops[plane]
        index = bisect.bisect_right(drops, edge - 1)
        if index == 0 or (base is not None and drops[index - 1] <= base):
            return {0}
        last_drop = drops[index - 1]
        values = set()
        clears = self.flag_clears[plane]
        if not any(certain and first > last_drop and last <= edge - 1
                   for first, last, certain in clears):
            values.add(1)
        if any(last > last_drop and first <= edge - 1 for first, last, _ in clears):
            values.add(0)
        return values

    def _ring_expectations(self):
        ring_edges_core = RING_PERIOD_NS / self.period
        spans = self._ring_reset_edges()
        for read in self.read_plan:
            r = read["edge"]
            edge = read["core_edge"]
            if read.get("peek"):
                value = sum(bit << k for k, bit in enumerate(read["bits"]))
                read["expect"] = [(value >> (32 * w)) & 0xFFFFFFFF for w in range(RING_WORDS)]
                read["mask"] = [0xFFFFFFFF] * RING_WORDS
                read["low"] = [0] * 16
                read["high"] = [0xFFFF] * 16
                self.ring_reads.append(read)
                continue
            start = int(edge - SNAPSHOT_AGE * ring_edges_core) - COUNTER_SLACK
            for a, left in self.reset_intervals:
                if a <= edge and left >= start:
                    if edge - a > SNAPSHOT_AGE * ring_edges_core \
                            and edge >= left + RESET_SNAPSHOT * ring_edges_core:
                        start = left
                    else:
                        start = min(start, int(a - SNAPSHOT_AGE * ring_edges_core) - COUNTER_SLACK)
            recent_ring_reset = any(first - 1 <= r <= last + 20 for first, last, _, _ in spans)
            stop = edge + COUNTER_SLACK
            samples = [self.counters_at(x) for x in range(max(start, 0), stop + 1)]
            low = [min(s[i] for s in samples) for i in range(16)]
            high = [max(s[i] for s in samples) for i in range(16)]
            if recent_ring_reset:
                low = [0] * 16
            # The snapshot request crosses a synchronizer that leaves reset
            # with the ring domain, so a capture at the first two edges at
            # which the ring acts again still reads the cleared image.
            image_clear = any(last < r <= last + IMAGE_CLEAR for _, last, _, _ in spans)
            if image_clear:
                high = [0] * 16

            status = (LANES << 4) | (REVISIONS[self.revision] << 8)
            mask = 0xFFFFFFFF
            window_active = [self.core_out_of_reset(x)
                             for x in range(int(edge - 5 * ring_edges_core), edge + 1)]
            if all(window_active) and not recent_ring_reset:
                status |= 1
            elif any(window_active) or recent_ring_reset:
                mask &= ~1
            window_drain = [self.in_drain(x) for x in range(max(start, 0), stop + 1)]
            if all(window_drain) and not recent_ring_reset:
                status |= 2
            elif (any(window_drain) or recent_ring_reset) and not image_clear:
                mask &= ~2
            if self._cut_busy_possible(edge, r, spans):
                mask &= ~4
            if self.revision == "B" and not image_clear:
                for plane, bit in FLAG_BITS.items():
                    values = set()
                    for x in range(max(start, 0), stop + 1):
                        values |= self.flag_values(plane, x)
                    if recent_ring_reset or len(values) > 1:
                        mask &= ~(1 << bit)
                    elif values == {1}:
                        status |= 1 << bit

            words = list(read["cut_words"]) + [status] + [0] * 8
            masks = [0xFFFFFFFF] * 3 + [mask] + [0] * 8
            read["expect"] = words
            read["mask"] = masks
            read["low"] = low
            read["high"] = high
            bits = read["bits"]
            read["shifted"] = sum(bit << k for k, bit in enumerate(bits))
            self.ring_reads.append(read)

    def _cut_busy_possible(self, edge, r, spans):
        window = int(25 * RING_PERIOD_NS / self.period)
        for start, settle, _ in self.cut_events:
            if start - 2 <= edge <= settle + window:
                return True
        for a, left in self.reset_intervals:
            if a - 2 <= edge <= left + CUT_SETTLE + window:
                return True
        return False

    # --------------------------------------------------------------
    # Reports
    # --------------------------------------------------------------

    def ready_changes(self):
        changes = []
        previous = None
        for cycle in range(0, self.end + 1):
            value = self.ready.get(cycle, 0)
            if value != previous:
                changes.append((cycle, value))
                previous = value
        return changes

    def totals(self):
        return self.counters_at(self.end)
