#!/usr/bin/env python3
"""Packet-level reference model of the Heulandite-PCR wordline reorderer.

We feed it the beats that the ingress stream accepted, with hub and core
resets between them, and it returns the egress beats, the credit returns
and the error flags. It has no clock: a wordline leaves as soon as it may,
so a page that finds no slot can only be a deadlock. Every beat before a
reset is taken to have reached the parser, which the testbench ensures by
letting the FIFO drain before it resets. A table write is taken whatever the
block holds, and each wordline is compensated with the table of the last
write before its UP.
"""

from dataclasses import dataclass, field

BEATS_PER_PAGE = 512
BEAT_BITS = 256
BEAT_MASK = (1 << BEAT_BITS) - 1
SLOTS = 8
CREDITS = SLOTS + 1
WL_MASK = (1 << 24) - 1

KIND_PAGE = 0
KIND_TABLE = 1
KIND_CLEAR = 2
KIND_RESERVED = 3

LP, MP, UP, COMP = 0, 1, 2, 3
PAGE_INVALID = 3

ERROR_LENGTH = 1 << 0
ERROR_ORDER = 1 << 1
ERROR_RULE = 1 << 2
ERROR_DEADLOCK = 1 << 3

HUB_RESET = "hub_reset"
CORE_RESET = "core_reset"


# header fields

def page_header(die, wl, page, first=False, last=False, aggressor_only=False):
    return (KIND_PAGE
            | (die & 0x3F) << 2
            | (wl & WL_MASK) << 8
            | (page & 3) << 32
            | int(first) << 34
            | int(last) << 35
            | int(aggressor_only) << 36)


def table_header(table):
    return KIND_TABLE | (table & ((1 << 64) - 1)) << 64


def clear_header(mask):
    return KIND_CLEAR | (mask & 7) << 64


def page_packet(die, wl, page, data, first=False, last=False, aggressor_only=False):
    """Header and data beats as (tdata, tlast) pairs, tlast on the last one."""
    beats = [(page_header(die, wl, page, first, last, aggressor_only), False)]
    beats += [(word, False) for word in data]
    beats[-1] = (beats[-1][0], True)
    return beats


def wordline_packets(die, wl, pages, first=False, last=False, aggressor_only=False):
    beats = []
    for page, data in zip((LP, MP, UP), pages):
        beats += page_packet(die, wl, page, data, first, last, aggressor_only)
    return beats


def tuser(wl, kind, die):
    return (wl & WL_MASK) << 5 | kind << 3 | (die & 7)


@dataclass
class Header:
    kind: int
    die: int
    wl: int
    page: int
    first: bool
    last: bool
    aggressor_only: bool
    table: int
    clear: int

    @classmethod
    def decode(cls, word):
        return cls(kind=word & 3,
                   die=(word >> 2) & 0x3F,
                   wl=(word >> 8) & WL_MASK,
                   page=(word >> 32) & 3,
                   first=bool(word >> 34 & 1),
                   last=bool(word >> 35 & 1),
                   aggressor_only=bool(word >> 36 & 1),
                   table=(word >> 64) & ((1 << 64) - 1),
                   clear=(word >> 64) & 7)


@dataclass
class DieOrder:
    """One die's entry of the order table."""
    open: bool = False
    wl: int = 0
    page: int = LP
    first: bool = False
    last: bool = False
    aggressor_only: bool = False
    recent: tuple = None
    run: int = 0


@dataclass
class Wordline:
    die: int
    wl: int
    run: int
    first: bool
    last: bool
    aggressor_only: bool
    pages: dict = field(default_factory=dict)
    victim_done: bool = False
    aggressor_done: bool = False
    table: int = 0

    def complete(self):
        return len(self.pages) == 3


@dataclass
class Result:
    beats: list
    credit_log: list
    irq_error: int

    @property
    def credits(self):
        return sum(count for _, count in self.credit_log)


class Heulandite:
    def __init__(self):
        self.core_reset()

    # resets

    def core_reset(self):
        self.table = 0
        self.irq_error = 0
        self.order = {}
        self.wordlines = []
        self.victims = []
        self.egress = getattr(self, "egress", [])
        self.credit_log = getattr(self, "credit_log", [])
        self.position = getattr(self, "position", -1)
        self._abort()
        self._return_credits(CREDITS)

    def hub_reset(self):
        self._abort()
        self._return_credits(SLOTS - self._slots_held() + 1)

    def _abort(self):
        # The page being received loses its slot and its tracker entry stays
        # as it was, because the entry is written only when a page completes.
        self.packet = None
        self.deadlocked = False

    # ingress

    def feed(self, tdata, tlast):
        if self.deadlocked:
            return
        if self.packet is None:
            self._header(tdata & BEAT_MASK, tlast)
        else:
            self._data(tdata & BEAT_MASK, tlast)
        self._release()

    def _header(self, word, tlast):
        header = Header.decode(word)
        if header.kind == KIND_PAGE:
            self._page_header(header, tlast)
        elif header.kind == KIND_RESERVED:
            self.irq_error |= ERROR_RULE
            self._skip(tlast)
        elif not tlast:
            # multi-beat configuration packet, never applied
            self.irq_error |= ERROR_LENGTH
            self._skip(tlast)
        elif header.kind == KIND_TABLE:
            self.table = header.table
        else:
            self.irq_error &= ~header.clear

    def _skip(self, tlast):
        self.packet = None if tlast else {"skip": True}

    def _page_header(self, header, tlast):
        if tlast:
            # a page header alone is dropped as a short page
            self.irq_error |= ERROR_LENGTH
            self._return_credits(1)
            return
        verdict = self._check(header)
        if verdict != "accept":
            if verdict == "order":
                self.irq_error |= ERROR_ORDER
            elif verdict == "rule":
                self.irq_error |= ERROR_RULE
            self._return_credits(1)
            self._skip(tlast)
            return
        if self._slots_held() == SLOTS:
            # Wordlines leave as soon as they may, so none of those held can.
            self.irq_error |= ERROR_DEADLOCK
            self.deadlocked = True
            return
        entry = self.order.get(header.die, DieOrder())
        if header.page != LP:
            header.first = entry.first
            header.last = entry.last
            header.aggressor_only = entry.aggressor_only
        self.packet = {"skip": False, "header": header, "data": []}

    def _check(self, header):
        entry = self.order.get(header.die, DieOrder())
        if entry.recent == (header.wl, header.page):
            return "duplicate"
        if any(die != header.die and other.open for die, other in self.order.items()):
            return "rule"
        if header.page == PAGE_INVALID or (header.last and header.aggressor_only):
            return "order"
        if not entry.open:
            return "accept" if header.page == LP and header.first else "order"
        if (header.wl, header.page) != (entry.wl, entry.page):
            return "order"
        if header.page == LP:
            return "order" if header.first else "accept"
        if (header.last, header.aggressor_only) != (entry.last, entry.aggressor_only):
            return "order"
        return "accept"

    def _data(self, word, tlast):
        if self.packet["skip"]:
            if tlast:
                self.packet = None
            return
        data = self.packet["data"]
        data.append(word)
        if len(data) == BEATS_PER_PAGE and tlast:
            self._complete(self.packet["header"], data)
            self.packet = None
        elif len(data) == BEATS_PER_PAGE or tlast:
            # short page, or a long one seen at beat 511
            self.irq_error |= ERROR_LENGTH
            self._return_credits(1)
            self._skip(tlast)

    def _complete(self, header, data):
        entry = self.order.setdefault(header.die, DieOrder())
        if header.page == LP:
            if header.first:
                entry.run += 1
            entry.open = True
            entry.wl = header.wl
            entry.first = header.first
            entry.last = header.last
            entry.aggressor_only = header.aggressor_only
            wordline = Wordline(header.die, header.wl, entry.run, header.first,
                                header.last, header.aggressor_only)
            wordline.aggressor_done = header.first
            self.wordlines.append(wordline)
        else:
            wordline = self._find(header.die, header.wl, entry.run)
        wordline.pages[header.page] = data
        entry.recent = (header.wl, header.page)

        if header.page == LP:
            entry.page = MP
        elif header.page == MP:
            entry.page = UP
        elif header.last or header.aggressor_only:
            entry.open = False
        else:
            entry.wl = (header.wl + 1) & WL_MASK
            entry.page = LP

        if header.page == UP:
            if wordline.aggressor_only:
                wordline.victim_done = True
                self._free()
            else:
                # No packet comes between a UP header and its last beat, so
                # the newest table here is the one before the header.
                wordline.table = self.table
                self.victims.append(wordline)

    def _find(self, die, wl, run):
        for wordline in self.wordlines:
            if (wordline.die, wordline.wl, wordline.run) == (die, wl, run):
                return wordline
        return None

    def _slots_held(self):
        held = sum(len(wordline.pages) for wordline in self.wordlines)
        if self.packet and not self.packet["skip"]:
            held += 1
        return held

    # release

    def _release(self):
        while self.victims:
            victim = self.victims[0]
            aggressor = None
            if not victim.last:
                aggressor = self._find(victim.die, (victim.wl + 1) & WL_MASK, victim.run)
                if aggressor is None or not aggressor.complete():
                    return
            self.victims.pop(0)
            self._send(victim, aggressor)
            victim.victim_done = True
            if aggressor is not None:
                aggressor.aggressor_done = True
            self._free()

    def _free(self):
        freed = [w for w in self.wordlines if w.victim_done and w.aggressor_done]
        self.wordlines = [w for w in self.wordlines if w not in freed]
        self._return_credits(sum(len(w.pages) for w in freed))

    def _send(self, victim, aggressor):
        dest = victim.die >> 3
        for kind in (LP, MP, UP):
            self._send_page(victim, kind, victim.pages[kind], dest)
        erased = [BEAT_MASK] * BEATS_PER_PAGE
        pages = [victim.pages[LP], victim.pages[MP], victim.pages[UP]]
        if aggressor is None:
            pages += [erased, erased, erased]
        else:
            pages += [aggressor.pages[LP], aggressor.pages[MP], aggressor.pages[UP]]
        comp = [compensate(victim.table, [page[b] for page in pages])
                for b in range(BEATS_PER_PAGE)]
        self._send_page(victim, COMP, comp, dest)

    def _send_page(self, victim, kind, data, dest):
        user = tuser(victim.wl, kind, victim.die)
        for b, word in enumerate(data):
            self.egress.append((word, b == BEATS_PER_PAGE - 1, dest, user))

    def _return_credits(self, count):
        if count:
            self.credit_log.append((self.position, count))


def compensate(table, words):
    """One compensation beat: bit i is table[{V_LP, V_MP, V_UP, A_LP, A_MP, A_UP}]
    of cell i, V_LP the index MSB. The table is a six-input function, so we
    expand it as a tree of 2:1 selects across all 256 lanes at once."""
    level = [BEAT_MASK if table >> k & 1 else 0 for k in range(64)]
    for word in reversed(words):
        level = [(word & level[2 * j + 1]) | (~word & BEAT_MASK & level[2 * j])
                 for j in range(len(level) // 2)]
    return level[0]


def run(events):
    """events: (tdata, tlast) pairs and HUB_RESET or CORE_RESET markers."""
    block = Heulandite()
    for position, event in enumerate(events):
        block.position = position
        if event == HUB_RESET:
            block.hub_reset()
        elif event == CORE_RESET:
            block.core_reset()
        else:
            block.feed(*event)
    return Result(block.egress, block.credit_log, block.irq_error)
