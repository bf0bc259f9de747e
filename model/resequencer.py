"""Multilink resequencer: a window of four fragments per bundle from the expected number."""

WINDOW = 4
BUNDLES = 128
FMT_MLPPP_LONG = 0
FMT_MLPPP_SHORT = 1
FMT_MLFR = 2

EMPTY = None
DEAD = "dead"


class Fragment:
    def __init__(self, chan, bundle, seq, begin, end):
        self.chan = chan
        self.bundle = bundle
        self.seq = seq
        self.begin = begin
        self.end = end
        self.data = b""


class Slot:
    def __init__(self, fragment):
        self.fragment = fragment
        self.done = False


class BundleState:
    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = False
        self.expect = 0
        self.window = [EMPTY] * WINDOW
        self.active = False


class Resequencer:
    """Bundle state and the ordering rules. release(fragment) is called for every
    fragment released, in order; count(name, n) for the ML_* counters."""

    def __init__(self, release, count):
        self.release = release
        self.count = count
        self.enable = [False] * BUNDLES
        self.format = [FMT_MLPPP_LONG] * BUNDLES
        self.bundles = [BundleState() for _ in range(BUNDLES)]

    def space(self, bundle):
        return 1 << 24 if self.format[bundle] == FMT_MLPPP_LONG else 1 << 12

    # Window movement

    def _shift(self, bundle):
        state = self.bundles[bundle]
        state.window = state.window[1:] + [EMPTY]
        state.expect = (state.expect + 1) % self.space(bundle)

    def _settle(self, bundle):
        state = self.bundles[bundle]
        while True:
            bottom = state.window[0]
            if bottom is DEAD:
                self.count("ML_LOST", 1)
            elif isinstance(bottom, Slot) and bottom.done:
                self.release(bottom.fragment)
            else:
                return
            self._shift(bundle)

    def _declare_lost(self, bundle):
        self.count("ML_LOST", 1)
        self._shift(bundle)
        self._settle(bundle)

    # Events

    def register(self, fragment):
        """Returns True when the fragment takes a window slot."""
        bundle = fragment.bundle
        state = self.bundles[bundle]
        state.active = True
        if not self.enable[bundle]:
            self.count("ML_DROP_ERR", 1)
            return False
        space = self.space(bundle)
        seq = fragment.seq % space
        if not state.valid:
            state.valid = True
            state.expect = seq

        if (seq - state.expect) % space >= space // 2:
            self.count("ML_LATE", 1)
            return False

        while (seq - state.expect) % space >= WINDOW and state.window[0] is EMPTY:
            if all(slot is EMPTY for slot in state.window):
                skipped = (seq - state.expect) % space - (WINDOW - 1)
                self.count("ML_LOST", skipped)
                state.expect = (state.expect + skipped) % space
                break
            self._declare_lost(bundle)

        distance = (seq - state.expect) % space
        if distance >= WINDOW:
            self.count("ML_WINDOW", 1)
            return False
        if state.window[distance] is not EMPTY:
            self.count("ML_LATE", 1)
            return False
        state.window[distance] = Slot(fragment)
        return True

    def end(self, fragment, err):
        """Fragment end. A fragment holding no slot was dropped at registration
        or by a bundle register write, and its pages are simply freed."""
        bundle = fragment.bundle
        state = self.bundles[bundle]
        state.active = True
        for index, slot in enumerate(state.window):
            if isinstance(slot, Slot) and not slot.done and slot.fragment is fragment:
                if err:
                    self.count("ML_DROP_ERR", 1)
                    state.window[index] = DEAD
                else:
                    slot.done = True
                self._settle(bundle)
                return

    def sweep(self):
        for bundle, state in enumerate(self.bundles):
            if state.active:
                state.active = False
            elif state.valid and state.window[0] is EMPTY and any(
                    isinstance(slot, Slot) and slot.done for slot in state.window):
                self._declare_lost(bundle)

    def configure(self, bundle, fmt, enable):
        """BUNDLE_CFG write: the fragments held in the window are dropped. Complete
        ones are freed here, open ones at their end."""
        held = sum(isinstance(slot, Slot) for slot in self.bundles[bundle].window)
        self.count("ML_DROP_ERR", held)
        self.format[bundle] = fmt
        self.enable[bundle] = enable
        self.bundles[bundle].clear()
