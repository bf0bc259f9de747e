"""Reference model of the receive link aggregator.

Lane words and register accesses go in, in stimulus order; NP bursts, register
read data and counters come out. Only the function is modelled, so events whose
outcome rests on timing are inputs: refused page requests, low-watermark page
closes, words dropped by a full lane FIFO and the sweep passes. Bursts of
different channels may leave the block in another order, while the order per
channel and per bundle is exact.
"""

import argparse
import json
import sys

from .crc import AAL5_GOOD, CRC16_GOOD, CRC32_GOOD, aal5_crc, crc16, crc32
from .framing import AtmDecoder, BitDecoder, OctetDecoder
from .resequencer import FMT_MLFR, FMT_MLPPP_LONG, FMT_MLPPP_SHORT, Fragment, Resequencer

MODE_OFF = 0
MODE_BIT = 1
MODE_OCTET = 2
MODE_ATM = 3

CHANNELS = 1024
LINE_BYTES = 16
PAGE_LINES = 4
PAGES_PER_SLICE = 128

COUNTERS = {
    0x0814: "PARITY_ERR",
    0x0815: "NO_SLICE",
    0x0816: "FRAMES_OK",
    0x0817: "FRAMES_ERR",
    0x0818: "CRC_ERR",
    0x0819: "ABORTS",
    0x081A: "RUNTS",
    0x081B: "HEC_ERR",
    0x081C: "CELLS_IDLE",
    0x081D: "NO_PAGE",
    0x081E: "SWEEP_CLOSE",
    0x081F: "ML_QUOTA",
    0x0820: "ML_LATE",
    0x0821: "ML_LOST",
    0x0822: "ML_WINDOW",
    0x0823: "ML_DROP_ERR",
}
for _lane in range(4):
    COUNTERS[0x0810 + _lane] = "LANE_LOST%d" % _lane

MLPPP_HEADER = bytes([0xFF, 0x03, 0x00, 0x3D])


class Beat:
    def __init__(self, sop, eop, err, size, data):
        self.sop = sop
        self.eop = eop
        self.err = err
        self.bytes = size
        self.data = bytes(data[:size])

    def as_dict(self):
        return {"sop": int(self.sop), "eop": int(self.eop), "err": int(self.err),
                "bytes": self.bytes, "data": self.data.ljust(16, b"\0").hex()}


class Burst:
    def __init__(self, chan, bundle, beats):
        self.chan = chan
        self.bundle = bundle
        self.beats = beats

    def as_dict(self):
        return {"chan": self.chan, "bundle": int(self.bundle),
                "beats": [beat.as_dict() for beat in self.beats]}


def line_beats(data, sop, eop, err):
    """Beats of whole lines of data: 16 bytes each but the last."""
    beats = []
    for offset in range(0, len(data), LINE_BYTES):
        chunk = data[offset:offset + LINE_BYTES]
        last = offset + LINE_BYTES >= len(data)
        beats.append(Beat(sop and offset == 0, eop and last, err and eop and last, len(chunk), chunk))
    return beats


def parse_fragment(fmt, data):
    """(seq, B, E) of a multilink fragment header, or None for a plain frame."""
    if fmt == FMT_MLPPP_LONG and len(data) >= 8 and bytes(data[:4]) == MLPPP_HEADER:
        return (data[5] << 16) | (data[6] << 8) | data[7], data[4] >> 7, (data[4] >> 6) & 1
    if fmt == FMT_MLPPP_SHORT and len(data) >= 6 and bytes(data[:4]) == MLPPP_HEADER:
        return ((data[4] & 0xF) << 8) | data[5], data[4] >> 7, (data[4] >> 6) & 1
    if fmt == FMT_MLFR and len(data) >= 2 and not data[0] & 0x20:
        return ((data[0] & 0xF) << 8) | data[1], data[0] >> 7, (data[0] >> 6) & 1
    return None


class Page:
    def __init__(self, start):
        self.start = start
        self.lines = []


class Frame:
    def __init__(self, index, hec_err):
        self.index = index
        self.data = bytearray()
        self.line = bytearray()
        self.lines = 0
        self.refused = False
        self.plain = False
        self.fragment = None
        self.registered = False
        self.discard = False
        self.hec_err = hec_err


class Channel:
    """Channel context: decoder state, frame in progress and its pages."""

    def __init__(self, model, number):
        self.model = model
        self.number = number
        self.mode = MODE_OFF
        self.crc32 = 0
        self.member = 0
        self.bundle = 0
        self.decoder = None
        self.reset_frames()

    def reset_frames(self):
        self.frame = None
        self.open_page = None
        self.closed_page = None
        self.first_page = True
        self.fresh = False
        self.hec_mark = False

    def config(self):
        return (self.bundle << 4) | (self.member << 3) | (self.crc32 << 2) | self.mode

    def count(self, name, amount=1):
        self.model.count(name, amount)

    # Configuration and restarts

    def configure(self, value):
        mode = value & 3
        crc32_select = (value >> 2) & 1
        member = (value >> 3) & 1
        bundle = (value >> 4) & 0x7F
        if (mode, crc32_select, member, bundle) == (self.mode, self.crc32, self.member, self.bundle):
            return
        self.end_frame("config")
        self.mode, self.crc32, self.member, self.bundle = mode, crc32_select, member, bundle
        decoder = {MODE_OFF: None, MODE_BIT: BitDecoder, MODE_OCTET: OctetDecoder, MODE_ATM: AtmDecoder}[mode]
        self.decoder = decoder() if decoder is not None else None
        self.hec_mark = False

    def restart(self, kind):
        """lane_start, a loss marker or a parity error: end the frame in error and
        restart the protocol state."""
        self.end_frame(kind)
        if self.decoder is not None:
            self.decoder.restart()
        self.hec_mark = False

    def end_frame(self, kind):
        if self.frame is not None:
            self.close(kind, False)

    # Words and decoder events

    def word(self, data):
        if self.decoder is None:
            return
        for event in self.decoder.feed(data):
            kind = event[0]
            if kind == "byte":
                self.byte(event[1])
            elif kind == "close":
                self.close(event[1], event[2])
            elif kind == "sdu_end":
                self.close("sdu_end", False)
            elif kind == "hec_bad":
                self.count("HEC_ERR")
                if self.frame is not None:
                    self.frame.hec_err = True
                else:
                    self.hec_mark = True
            elif kind == "cell_drop":
                self.count("CELLS_IDLE")
            elif kind == "sync_lost":
                self.end_frame("sync_lost")
                self.hec_mark = False
        if self.closed_page is not None:
            self.emit(self.closed_page, False, False)
            self.closed_page = None

    def byte(self, value):
        if self.frame is None:
            self.frame = Frame(self.model.next_frame(self.number), self.hec_mark)
            self.hec_mark = False
        frame = self.frame
        frame.data.append(value)
        if frame.discard:
            return
        if self.closed_page is not None:
            self.emit(self.closed_page, False, False)
            self.closed_page = None
        frame.line.append(value)
        if len(frame.line) == LINE_BYTES:
            self.line_complete()

    def is_member(self):
        return self.member and self.mode in (MODE_BIT, MODE_OCTET)

    def classify(self, frame):
        if frame.plain or frame.fragment is not None:
            return
        header = None
        if self.is_member():
            header = parse_fragment(self.model.reseq.format[self.bundle], frame.data)
        if header is None:
            frame.plain = True
        else:
            seq, begin, end = header
            frame.fragment = Fragment(self.number, self.bundle, seq, begin, end)

    def line_complete(self):
        frame = self.frame
        line = bytes(frame.line)
        frame.line = bytearray()
        index = frame.lines
        frame.lines += 1
        self.classify(frame)
        if frame.fragment is not None:
            self.fragment_line(index)
            return

        if self.open_page is None:
            if self.model.refused(self.number, frame.index, index):
                self.count("NO_PAGE")
                frame.refused = True
                return
            self.open_page = Page(self.first_page)
            self.first_page = False
        self.open_page.lines.append(line)
        self.fresh = True
        if len(self.open_page.lines) == PAGE_LINES or self.model.watermark(self.number, frame.index, index):
            self.closed_page = self.open_page
            self.open_page = None

    # Multilink fragments

    def fragment_line(self, index):
        frame = self.frame
        if index % PAGE_LINES == 0 and self.model.refused(self.number, frame.index, index):
            self.fragment_failed(frame, "ML_QUOTA")
            return
        self.fresh = True
        if index == 0:
            frame.registered = True
            self.model.reseq.register(frame.fragment)

    def fragment_failed(self, frame, counter):
        """No page within the quota, or the context sweep: the fragment ends in
        error and the rest of the frame is dropped."""
        self.count(counter)
        self.count("FRAMES_ERR")
        if frame.registered:
            self.model.reseq.end(frame.fragment, True)
        frame.discard = True

    # Frame end

    def verdict(self, frame, kind, misaligned):
        err = frame.refused
        if kind == "abort":
            self.count("ABORTS")
            err = True
        elif kind == "flag":
            if misaligned:
                err = True
            else:
                if self.crc32:
                    good = crc32(frame.data) == CRC32_GOOD
                else:
                    good = crc16(frame.data) == CRC16_GOOD
                if not good:
                    self.count("CRC_ERR")
                    err = True
        elif kind == "sdu_end":
            total = len(frame.data)
            length = (frame.data[-6] << 8) | frame.data[-5]
            if frame.hec_err:
                err = True
            elif aal5_crc(frame.data) != AAL5_GOOD:
                self.count("CRC_ERR")
                err = True
            elif not (0 < length <= total - 8 and total - 8 - length < 48):
                err = True
        else:
            err = True
        self.count("FRAMES_ERR" if err else "FRAMES_OK")
        return err

    def close(self, kind, misaligned):
        frame = self.frame
        if frame is None:
            return
        self.frame = None
        if frame.discard:
            return
        if kind == "flag" and len(frame.data) < 4:
            self.count("RUNTS")
            return
        self.classify(frame)
        if frame.fragment is not None:
            self.fragment_close(frame, kind, misaligned)
        else:
            self.plain_close(frame, kind, misaligned)

    def fragment_close(self, frame, kind, misaligned):
        fragment = frame.fragment
        if frame.line and frame.lines % PAGE_LINES == 0:
            if self.model.refused(self.number, frame.index, frame.lines):
                self.fragment_failed(frame, "ML_QUOTA")
                return
        err = self.verdict(frame, kind, misaligned)
        if not frame.registered:
            frame.registered = True
            self.model.reseq.register(fragment)
        fragment.data = bytes(frame.data)
        self.model.reseq.end(fragment, err)

    def plain_close(self, frame, kind, misaligned):
        refused = False
        if frame.line and self.open_page is None:
            refused = self.model.refused(self.number, frame.index, frame.lines)
            if refused:
                self.count("NO_PAGE")
        elif not frame.line and self.open_page is None and self.closed_page is None:
            refused = self.model.refused(self.number, frame.index, "end")
        frame.refused |= refused
        err = self.verdict(frame, kind, misaligned)

        if refused:
            pass
        elif frame.line:
            page = self.open_page if self.open_page is not None else Page(self.first_page)
            self.open_page = None
            page.lines.append(bytes(frame.line))
            self.emit(page, True, err)
        elif self.closed_page is not None:
            self.emit(self.closed_page, True, err)
            self.closed_page = None
        elif self.open_page is not None:
            self.emit(self.open_page, True, err)
            self.open_page = None
        else:
            self.model.output(Burst(self.number, False, [Beat(self.first_page, True, err, 0, b"")]))
        self.first_page = True

    def emit(self, page, eop, err):
        data = b"".join(page.lines)
        self.model.output(Burst(self.number, False, line_beats(data, page.start, eop, err)))

    # Context sweep pass

    def sweep(self):
        frame = self.frame
        if frame is not None and frame.fragment is not None and frame.registered and not frame.discard:
            if not self.fresh:
                self.fragment_failed(frame, "SWEEP_CLOSE")
        elif self.open_page is not None and not self.fresh:
            self.count("SWEEP_CLOSE")
            self.emit(self.open_page, False, False)
            self.open_page = None
        self.fresh = False


class RlaModel:
    def __init__(self, num_slices=4, refused=(), watermark=()):
        self.num_slices = num_slices
        self.refusals = {self._key(item) for item in refused}
        self.watermarks = {self._key(item) for item in watermark}
        self.used_refusals = set()
        self.frame_count = [0] * CHANNELS
        self.bursts = []
        self.reads = []
        self.core_reset()

    @staticmethod
    def _key(item):
        return (int(item["chan"]), int(item["frame"]), item["line"] if item["line"] == "end" else int(item["line"]))

    def refused(self, chan, frame, line):
        key = (chan, frame, line)
        if key in self.refusals:
            self.used_refusals.add(key)
            return True
        return False

    def next_frame(self, chan):
        """Frames of a channel are numbered from 0 over the whole stimulus, for
        the refused and watermark lists."""
        self.frame_count[chan] += 1
        return self.frame_count[chan] - 1

    def watermark(self, chan, frame, line):
        return (chan, frame, line) in self.watermarks

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def output(self, burst):
        self.bursts.append(burst)

    def release(self, fragment):
        self.output(Burst(fragment.bundle, True, line_beats(fragment.data, True, True, False)))

    # Resets

    def core_reset(self):
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.low_watermark = 8
        self.member_quota = 96
        self.ctx_sweep_interval = 1024
        self.bundle_sweep_interval = 1024
        self.channels = [Channel(self, number) for number in range(CHANNELS)]
        self.reseq = Resequencer(self.release, self.count)
        self.lane_loss = [None] * 4

    def line_reset(self, flushed):
        for lane, words in enumerate(flushed):
            self.count("LANE_LOST%d" % lane, int(words))

    # Lanes

    def has_slice(self, chan):
        return chan & 3 < self.num_slices

    def deliver(self, chan, action):
        if not self.has_slice(chan):
            self.count("NO_SLICE")
            return
        action(self.channels[chan])

    def flush_loss(self, lane):
        pending = self.lane_loss[lane]
        if pending is not None:
            chan, words = pending
            self.lane_loss[lane] = None
            self.count("LANE_LOST%d" % lane, words)
            self.deliver(chan, lambda channel: channel.restart("loss"))

    def flush_all_losses(self):
        for lane in range(4):
            self.flush_loss(lane)

    def lane_word(self, lane, chan, data, start=False, dropped=False, parity_error=False):
        if dropped:
            pending = self.lane_loss[lane]
            self.lane_loss[lane] = (chan, 1) if pending is None else (pending[0], pending[1] + 1)
            return
        self.flush_loss(lane)
        if parity_error:
            self.count("PARITY_ERR")
            self.deliver(chan, lambda channel: channel.restart("loss"))
            return

        def take(channel):
            if start:
                channel.restart("restart")
            channel.word(data)
        self.deliver(chan, take)

    # Register port

    def write(self, addr, data):
        self.flush_all_losses()
        data &= 0xFFFFFFFF
        if addr < 0x0400:
            if self.has_slice(addr):
                self.channels[addr].configure(data & 0x7FF)
        elif 0x0400 <= addr < 0x0480:
            self.reseq.configure(addr - 0x0400, data & 3, bool(data & 4))
        elif addr == 0x0800:
            self.low_watermark = data & 0x7F
            self.member_quota = (data >> 8) & 0x7F
        elif addr == 0x0801:
            self.ctx_sweep_interval = data & 0xFFFF
        elif addr == 0x0802:
            self.bundle_sweep_interval = data & 0xFFFF
        elif addr in COUNTERS:
            self.counters[COUNTERS[addr]] = 0

    def read(self, addr):
        self.flush_all_losses()
        value = 0
        if addr < 0x0400:
            if self.has_slice(addr):
                value = self.channels[addr].config()
        elif 0x0400 <= addr < 0x0480:
            bundle = addr - 0x0400
            value = self.reseq.format[bundle] | (int(self.reseq.enable[bundle]) << 2)
        elif addr == 0x0800:
            value = self.low_watermark | (self.member_quota << 8)
        elif addr == 0x0801:
            value = self.ctx_sweep_interval
        elif addr == 0x0802:
            value = self.bundle_sweep_interval
        elif addr == 0x0803:
            value = ((1 << self.num_slices) - 1) | 0x30
        elif 0x0804 <= addr < 0x0808:
            # pages when every burst has been taken
            slice_index = addr - 0x0804
            if slice_index < self.num_slices:
                value = PAGES_PER_SLICE - (1 if slice_index == 3 else 0)
        elif addr in COUNTERS:
            value = self.counters[COUNTERS[addr]]
        self.reads.append((addr, value))
        return value

    # Sweeps

    def ctx_sweep(self):
        self.flush_all_losses()
        for channel in self.channels:
            if self.has_slice(channel.number):
                channel.sweep()

    def bundle_sweep(self):
        self.flush_all_losses()
        self.reseq.sweep()

    # Stimulus

    def run(self, steps):
        for step in steps:
            self.step(step)
        self.flush_all_losses()
        unused = self.refusals - self.used_refusals
        if unused:
            raise ValueError("refused lines that never asked for a page: %s" % sorted(unused, key=str))

    def step(self, step):
        if "lanes" in step:
            for word in sorted(step["lanes"], key=lambda item: int(item["lane"])):
                self.lane_word(int(word["lane"]), number(word["chan"]), number(word["data"]),
                               bool(word.get("start", False)), bool(word.get("dropped", False)),
                               bool(word.get("parity_error", False)))
        elif "write" in step:
            self.write(number(step["write"]), number(step["data"]))
        elif "read" in step:
            self.read(number(step["read"]))
        elif "ctx_sweep" in step:
            self.ctx_sweep()
        elif "bundle_sweep" in step:
            self.bundle_sweep()
        elif "line_reset" in step:
            self.flush_all_losses()
            self.line_reset(step["line_reset"])
        elif "core_reset" in step:
            self.core_reset()
        elif "pkt_reset" in step or "reg_reset" in step:
            pass
        else:
            raise ValueError("unknown step %r" % (step,))


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def run_stimulus(stimulus):
    model = RlaModel(stimulus.get("num_slices", 4), stimulus.get("refused", ()), stimulus.get("watermark", ()))
    model.run(stimulus["steps"])
    return model


def report(model):
    return {"bursts": [burst.as_dict() for burst in model.bursts],
            "reads": [{"addr": "0x%04X" % addr, "data": "0x%08X" % value} for addr, value in model.reads],
            "counters": dict(model.counters)}


STIMULUS_FORMAT = """
stimulus file (numbers as integers or "0x" strings):
  {"num_slices": 4,
   "refused":   [{"chan": C, "frame": F, "line": L or "end"}, ...],
   "watermark": [{"chan": C, "frame": F, "line": L}, ...],
   "steps": [
     {"lanes": [{"lane": 0, "chan": C, "data": W, "start": true, "dropped": false}, ...]},
     {"write": ADDR, "data": VALUE}, {"read": ADDR},
     {"ctx_sweep": 1}, {"bundle_sweep": 1},
     {"line_reset": [WORDS0, WORDS1, WORDS2, WORDS3]}, {"core_reset": 1}]}
A "lanes" step is one clk_line cycle. Frames (every frame with a byte, runts
included) are numbered per channel from 0 in stimulus order, lines per frame from
0; "refused" lists page requests that find no page, "watermark" lines after which
the page closes under the low watermark.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected NP bursts and counters for a stimulus file",
                                     epilog=STIMULUS_FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stimulus", help="JSON stimulus file")
    parser.add_argument("--json", action="store_true", help="print the result as JSON")
    args = parser.parse_args(argv)
    with open(args.stimulus) as handle:
        model = run_stimulus(json.load(handle))
    result = report(model)
    if args.json:
        json.dump(result, sys.stdout, indent=1)
        print()
        return 0
    for index, burst in enumerate(result["bursts"]):
        print("burst %d %s %d" % (index, "bundle" if burst["bundle"] else "chan", burst["chan"]))
        for beat in burst["beats"]:
            print("  sop %d eop %d err %d bytes %2d  %s" % (beat["sop"], beat["eop"], beat["err"],
                                                         beat["bytes"], beat["data"][:2 * beat["bytes"]]))
    for read in result["reads"]:
        print("read %s = %s" % (read["addr"], read["data"]))
    for name, value in result["counters"].items():
        if value:
            print("%s %d" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
