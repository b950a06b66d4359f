from dataclasses import dataclass

from . import decoder

IDLE, SEARCH, PREAMBLE, SYNC, DOWN, ALIGN, DATA = range(7)
START_MASK = 0xFFFF


def near(a, b, size):
    """a and b within one bin of each other, modulo size."""
    difference = (a - b) % size
    return difference <= 1 or difference >= size - 1


def lock_offsets(up, down, sf):
    """Frequency offset c and signed timing offset e from the up and down peaks."""
    size = 1 << sf
    halved = ((up + down) % size) >> 1
    cfo = halved if halved < size // 4 else halved - size // 2
    position = (up - cfo) % size
    timing = position if position < size // 2 else position - size
    return cfo, timing


def data_start(down_start, timing, sf):
    size = 1 << sf
    return (down_start + 9 * size // 4 - timing) & START_MASK


@dataclass
class Lock:
    cfo: int
    timing: int
    up: int
    down: int
    down_start: int
    data_start: int
    symbols: int


class SyncTracker:
    """Per-channel packet finder: preamble, sync word, downchirp, then data windows.

    The owner provides reserve(channel, symbols) and realign(channel, start), which return
    False when the packet is lost, and release(channel, symbols), lost(channel) and
    queue(channel, lock, metrics, peaks).

    options:
      peak_test_everywhere: PREAMBLE, SYNC and DOWN also treat a window that fails the
        peak test as having no usable peak (default False: only SEARCH reads the test).
      recount_on_exit: a window that sends PREAMBLE or SYNC back to SEARCH is counted
        there as SEARCH would count it (default True).
    """

    def __init__(self, channel, owner, sf, cr, length, preamble, sync_word, enabled=True,
                 options=None):
        self.channel = channel
        self.owner = owner
        self.sf = sf
        self.size = 1 << sf
        self.cr = cr
        self.length = length
        self.needed = max(2, preamble)
        self.sync_word = sync_word
        self.options = {"peak_test_everywhere": False, "recount_on_exit": True}
        self.options.update(options or {})

        self.state = SEARCH if enabled else IDLE
        self.count = 0
        self.last_peak = 0
        self.up = 0
        self.cfo = 0
        self.down_next = False
        self.lock = None
        self.index = 0
        self.metrics = []
        self.peaks = []

    # STATE MACHINE

    def window(self, start, mode, peak_bin, peak_ok, metrics):
        handler = {IDLE: self._idle, SEARCH: self._search, PREAMBLE: self._preamble,
                   SYNC: self._sync, DOWN: self._down, ALIGN: self._align,
                   DATA: self._data}[self.state]
        handler(start, mode, peak_bin, peak_ok, metrics)

    def _idle(self, start, mode, peak_bin, peak_ok, metrics):
        pass

    def _search(self, start, mode, peak_bin, peak_ok, metrics):
        if not peak_ok:
            self.count = 0
        elif self.count > 0 and near(peak_bin, self.last_peak, self.size):
            self.count += 1
        else:
            self.count = 1
        self.last_peak = peak_bin
        if self.count >= self.needed:
            self.up = peak_bin
            self.state = PREAMBLE

    def _usable(self, peak_ok):
        return peak_ok or not self.options["peak_test_everywhere"]

    def _back_to_search(self, start, mode, peak_bin, peak_ok, metrics):
        self.state = SEARCH
        self.count = 0
        if self.options["recount_on_exit"]:
            self._search(start, mode, peak_bin, peak_ok, metrics)

    def _preamble(self, start, mode, peak_bin, peak_ok, metrics):
        usable = self._usable(peak_ok)
        if usable and near(peak_bin, self.up, self.size):
            return
        if usable and near(peak_bin - self.up, 8 * (self.sync_word >> 4), self.size):
            self.state = SYNC
            return
        self._back_to_search(start, mode, peak_bin, peak_ok, metrics)

    def _sync(self, start, mode, peak_bin, peak_ok, metrics):
        usable = self._usable(peak_ok)
        if usable and near(peak_bin - self.up, 8 * (self.sync_word & 0xF), self.size):
            self.down_next = True
            self.state = DOWN
            return
        self._back_to_search(start, mode, peak_bin, peak_ok, metrics)

    def _down(self, start, mode, peak_bin, peak_ok, metrics):
        if not self._usable(peak_ok):
            self.state = SEARCH
            self.count = 0
            return

        cfo, timing = lock_offsets(self.up, peak_bin, self.sf)
        symbols = decoder.symbol_count(self.length, self.sf, self.cr)
        lock = Lock(cfo, timing, self.up, peak_bin, start, data_start(start, timing, self.sf),
                    symbols)
        self.state = SEARCH
        self.count = 0
        if symbols > decoder.MAX_SYMBOLS or not self.owner.reserve(self.channel, symbols):
            self.owner.lost(self.channel)
            return
        if not self.owner.realign(self.channel, lock.data_start):
            self.owner.release(self.channel, symbols)
            self.owner.lost(self.channel)
            return

        self.lock = lock
        self.cfo = cfo
        self.index = 0
        self.metrics = []
        self.peaks = []
        self.state = ALIGN

    def _align(self, start, mode, peak_bin, peak_ok, metrics):
        if start == self.lock.data_start:
            self.state = DATA
            self._data(start, mode, peak_bin, peak_ok, metrics)

    def _data(self, start, mode, peak_bin, peak_ok, metrics):
        expected = (self.lock.data_start + self.index * self.size) & START_MASK
        if start != expected:
            return
        self.metrics.append(metrics)
        self.peaks.append(peak_bin)
        self.index += 1
        if self.index == self.lock.symbols:
            self.owner.queue(self.channel, self.lock, self.metrics, self.peaks)
            self.state = SEARCH
            self.count = 0
            self.cfo = 0
            self.lock = None
