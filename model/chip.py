import argparse
import heapq
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import decoder, dsp
from .tracker import SyncTracker

SLOTS = 96
DESCRIPTORS = 8
RESULT_WORDS = 256
START_MASK = 0xFFFF
LANES = 8

PASS_CYCLES_LO = 0x10
PASS_CYCLES_HI = 0x11
RELEASES = ("1.1", "1.2", "1.3")


@dataclass
class ChannelConfig:
    sf: int = 7
    cr: int = 1              # parity bits: coding rate 4/(4 + cr)
    length: int = 16
    preamble: int = 4        # windows needed for detection, as programmed
    sync_word: int = 0x34
    threshold: int = 16
    enabled: bool = True

    def ch_config(self):
        """CH_CONFIG register value."""
        return int(self.enabled) | ((self.sf - 7) << 1) | ((self.cr - 1) << 4) \
            | ((self.preamble & 0xF) << 8)


@dataclass
class Timing:
    """Rough cycle estimate, used only to check that a case does not depend on timing."""
    gap: int = 8                       # smp_clk cycles between port words
    smp_period_ns: float = 31.25
    core_period_ns: float = 8.695
    fft_margin: float = 1.5            # on N (SF + 2) cycles a window
    lanes: int = 8                     # slowest accepted demapper
    decode_overhead: int = 64          # cycles a pass beyond the bin reads

    def word_cycle(self, index):
        return index * self.gap * self.smp_period_ns / self.core_period_ns

    def fft_cycles(self, sf):
        return self.fft_margin * (1 << sf) * (sf + 2)

    def decode_cycles(self, sf, symbols, passes):
        return passes * (symbols * (1 << sf) / self.lanes + self.decode_overhead)


# PASS CYCLE REGISTERS

def pass_cycles(words, passes, lanes=LANES):
    """Pass cycles of passes that read words bin words in all, from first read to last."""
    if lanes == 8:
        return 2 * words - passes
    return words * 16 // lanes


class PassCycleRegisters:
    """PASS_CYCLES_LO and PASS_CYCLES_HI as the host reads them.

    Releases 1.2 and 1.3 copy bits 31 to 16 of the counter into a holding register at every served
    LO read, and a HI read returns the holding register, so LO then HI is one sample. Release 1.1
    reads both halves live.
    """

    def __init__(self, release="1.3"):
        if release not in RELEASES:
            raise ValueError("release %s is not one of %s" % (release, ", ".join(RELEASES)))
        self.release = release
        self.count = 0
        self.held = 0

    def step(self, cycles=1):
        self.count = min(self.count + cycles, 0xFFFFFFFF)

    def reset(self):
        """Datapath reset: core reset, self-test hold or rst_n."""
        self.count = 0
        self.held = 0

    def read(self, address, served=True):
        """Read data of one frame. A read that is refused or shown not READY returns 0."""
        if address not in (PASS_CYCLES_LO, PASS_CYCLES_HI):
            raise ValueError("0x%02x is not a pass cycle register" % address)
        if not served:
            return 0
        if address == PASS_CYCLES_LO:
            self.held = self.count >> 16
            return self.count & 0xFFFF
        if self.release == "1.1":
            return self.count >> 16
        return self.held


@dataclass
class Packet:
    channel: int
    lock: object
    result: object
    words: list
    written: bool
    window: object = None
    peaks: list = None


@dataclass
class WindowEvent:
    channel: int
    start: int
    mode: int
    cfo: int
    peak_bin: int
    peak_ok: bool
    state_before: int
    state_after: int
    complete_cycle: float
    fft_start: float
    fft_done: float


class Chip:
    """Transaction-level model: port words in, result-buffer words and counters out."""

    def __init__(self, configs, timing=None, options=None, release="1.3"):
        self.configs = dict(configs)
        self.timing = timing or Timing()
        self.options = options or {}
        self.trackers = {}
        for channel, config in self.configs.items():
            self.trackers[channel] = SyncTracker(channel, self, config.sf, config.cr,
                                                 config.length, config.preamble,
                                                 config.sync_word, config.enabled, self.options)

        self.free_slots = SLOTS
        self.free_descriptors = DESCRIPTORS
        self.result_free = RESULT_WORDS
        self.packets = []
        self.windows = []
        self.warnings = []
        self.counters = {"packets": 0, "crc_fails": 0, "passes_total": 0, "pass_symbols": 0,
                         "pass_words": 0, "record_drops": 0, "packet_losses": 0,
                         "aborts": 0, "overruns": 0}
        self.next_start = {}
        self.samples = {}
        self.now = 0.0
        self.realign_margins = []
        self.decoder_free = 0.0
        self.timed_holds = []            # (release cycle, symbols) of queued packets
        self.registers = PassCycleRegisters(release)

    # SAMPLE FRONT END

    def _demultiplex(self, words):
        words = np.asarray(words, dtype=np.int64)
        tags = (words >> 12) & 3
        data = dsp.sign_extend(words & 0xFFF, 12)
        for channel in range(4):
            index = np.nonzero(tags == channel)[0]
            pairs = len(index) // 2
            in_phase = data[index[0:2 * pairs:2]]
            quadrature = data[index[1:2 * pairs:2]]
            self.samples[channel] = (in_phase, quadrature, index[1:2 * pairs:2])

    # BIN-STORE MANAGER HOOKS

    def reserve(self, channel, symbols):
        held = [s for release, s in self.timed_holds if release > self.now]
        locked = SLOTS - self.free_slots
        granted = symbols <= self.free_slots and self.free_descriptors > 0
        late = locked + sum(held) + symbols > SLOTS \
            or DESCRIPTORS - self.free_descriptors + len(held) >= DESCRIPTORS
        if granted and late:
            self.warnings.append("channel %d: slots granted only because earlier decodes end "
                                 "in time" % channel)
        if granted:
            self.free_slots -= symbols
            self.free_descriptors -= 1
        return granted

    def release(self, channel, symbols):
        self.free_slots += symbols
        self.free_descriptors += 1

    def lost(self, channel):
        self.counters["packet_losses"] += 1

    def realign(self, channel, start):
        current = self.next_start[channel]
        delta = (start - current) & START_MASK
        if delta >= 0x8000:
            return False
        self.next_start[channel] = current + delta

        arrival = self.samples[channel][2]
        first = current + delta
        if first < len(arrival):
            margin = self.timing.word_cycle(arrival[first]) - self.now
            self.realign_margins.append(margin)
            if margin < 0:
                self.warnings.append("channel %d: realign may arrive late" % channel)
        return True

    # DECODER

    def queue(self, channel, lock, metrics, peaks):
        config = self.configs[channel]
        result = decoder.decode_packet(metrics, config.sf, config.cr, config.length)
        words = decoder.record_words(channel, config.sf, config.length, lock.cfo, result)

        counters = self.counters
        counters["passes_total"] += result.passes
        counters["pass_symbols"] += result.passes * lock.symbols
        pass_words = lock.symbols * max(1, (1 << config.sf) // 16)
        counters["pass_words"] += result.passes * pass_words
        self.registers.step(result.passes * pass_cycles(pass_words, 1))
        written = len(words) <= self.result_free
        if written:
            self.result_free -= len(words)
            counters["packets"] += 1
            counters["crc_fails"] += int(not result.crc_ok)
        else:
            counters["record_drops"] += 1
        self.free_slots += lock.symbols
        self.free_descriptors += 1

        begin = max(self.now, self.decoder_free)
        self.decoder_free = begin + self.timing.decode_cycles(config.sf, lock.symbols,
                                                              result.passes)
        self.timed_holds.append((self.decoder_free, lock.symbols))
        self._check_queue_order(channel)
        self.packets.append(Packet(channel, lock, result, words, written, self.windows[-1],
                                   list(peaks)))

    def _check_queue_order(self, channel):
        if not self.packets:
            return
        last = self.packets[-1]
        current = self.windows[-1]
        both_pending = current.complete_cycle < last.window.fft_start
        if both_pending and channel < last.channel:
            self.warnings.append("packets of channels %d and %d may queue in either order"
                                 % (last.channel, channel))

    # WINDOWS

    def run(self, words):
        self._demultiplex(words)
        heap = []
        last_done = {}
        fft_free = 0.0
        for channel, config in self.configs.items():
            if config.enabled:
                self.next_start[channel] = 0
                self._push(heap, channel)

        while heap:
            complete, channel = heapq.heappop(heap)
            config = self.configs[channel]
            tracker = self.trackers[channel]
            size = 1 << config.sf
            start = self.next_start[channel]
            in_phase, quadrature, arrival = self.samples[channel]
            if channel in last_done and complete < last_done[channel]:
                self.warnings.append("channel %d: window at %d may overrun" % (channel, start))

            mode = dsp.MODE_DOWN if tracker.down_next else dsp.MODE_UP
            tracker.down_next = False
            cfo = tracker.cfo
            window = dsp.window_transform(in_phase[start:start + size],
                                          quadrature[start:start + size],
                                          config.sf, mode, cfo, config.threshold)

            fft_start = max(complete, fft_free)
            fft_free = fft_start + self.timing.fft_cycles(config.sf)
            last_done[channel] = fft_free
            self.now = fft_free
            self.next_start[channel] = start + size

            before = tracker.state
            event = WindowEvent(channel, start & START_MASK, mode, cfo, window.peak_bin,
                                window.peak_ok, before, before, complete, fft_start, fft_free)
            self.windows.append(event)
            tracker.window(start & START_MASK, mode, window.peak_bin, window.peak_ok,
                           window.metrics)
            event.state_after = tracker.state
            self._push(heap, channel)
        return self

    def _push(self, heap, channel):
        size = 1 << self.configs[channel].sf
        last = self.next_start[channel] + size - 1
        arrival = self.samples[channel][2]
        if last < len(arrival):
            heapq.heappush(heap, (self.timing.word_cycle(arrival[last]), channel))

    # RESULTS

    def result_words(self):
        return [w for packet in self.packets if packet.written for w in packet.words]

    def records(self):
        return [packet.words for packet in self.packets if packet.written]


# CASE FILES

STATE_NAMES = ("IDLE", "SEARCH", "PREAMBLE", "SYNC", "DOWN", "ALIGN", "DATA")


def read_config(path):
    values = {}
    for line in Path(path).read_text().split("\n"):
        if line.strip():
            key, value = line.split()
            values[key] = int(value)
    return values


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def load_case(stem):
    """Chip model configured from NAME.cfg, and the port words of NAME.words."""
    values = read_config(str(stem) + ".cfg")
    configs = {}
    for channel in range(4):
        if values["channels"] >> channel & 1:
            prefix = "ch%d_" % channel
            configs[channel] = ChannelConfig(
                values[prefix + "sf"], values[prefix + "cr"], values[prefix + "length"],
                values[prefix + "preamble"], values[prefix + "sync"],
                values[prefix + "threshold"])
            if configs[channel].ch_config() != values[prefix + "config"]:
                raise ValueError("%s: ch%d_config does not match its fields" % (stem, channel))
    return Chip(configs, Timing(gap=values["gap"])), read_hex(str(stem) + ".words"), values


def main():
    parser = argparse.ArgumentParser(description="Run the chip model on a test case.")
    parser.add_argument("case", help="path of the case without suffix, e.g. tests/cases/iterate")
    parser.add_argument("--windows", action="store_true", help="list every window")
    arguments = parser.parse_args()

    chip, words, values = load_case(arguments.case)
    chip.run(words)
    if arguments.windows:
        for w in chip.windows:
            print("window ch%d start %5d %s cfo %4d peak %3d %s %s -> %s"
                  % (w.channel, w.start, "down" if w.mode else "up  ", w.cfo, w.peak_bin,
                     "ok " if w.peak_ok else "low", STATE_NAMES[w.state_before],
                     STATE_NAMES[w.state_after]))
    for packet in chip.packets:
        lock = packet.lock
        print("packet ch%d cfo %d timing %d data_start %d symbols %d passes %d crc %s"
              % (packet.channel, lock.cfo, lock.timing, lock.data_start, lock.symbols,
                 packet.result.passes, "pass" if packet.result.crc_ok else "fail"))
        print("  " + " ".join("%04x" % w for w in packet.words))
    print(" ".join("%s %d" % item for item in chip.counters.items()))

    expected = Path(arguments.case + ".exp")
    if not expected.exists():
        sys.exit("no %s to compare with" % expected)
    if read_hex(expected) != chip.result_words():
        sys.exit("result words differ from %s" % expected)
    print("result words match %s" % expected)


if __name__ == "__main__":
    main()
