"""Directed cases for the packet-level reference model."""

import random

from heulandite_model import (
    BEAT_MASK, BEATS_PER_PAGE, COMP, CORE_RESET, ERROR_LENGTH, ERROR_ORDER,
    ERROR_RULE, HUB_RESET, LP, MP, UP, clear_header, compensate, page_header,
    page_packet, run, table_header, tuser, wordline_packets)


def pages(wl, die=0):
    """Three distinct pages for a wordline."""
    base = (die << 20) | (wl << 8)
    return [[(base | page << 4) * 0x1_0001 + b for b in range(BEATS_PER_PAGE)]
            for page in range(3)]


def wordlines_out(result):
    """(wordline, kind, die) of each page that left, in order."""
    out = []
    for word, last, dest, user in result.beats:
        if last:
            out.append((user >> 5, user >> 3 & 3, (dest << 3) | (user & 7)))
    return out


def page_data(result, index):
    return [word for word, *_ in result.beats[index * BEATS_PER_PAGE:(index + 1) * BEATS_PER_PAGE]]


def returned_after(result, position):
    return sum(count for where, count in result.credit_log if where >= position)


def comp_page(table, victim, aggressor=None):
    """Expected compensation page, the aggressor erased when there is none."""
    if aggressor is None:
        aggressor = [[BEAT_MASK] * BEATS_PER_PAGE] * 3
    pages_in = victim + aggressor
    return [compensate(table, [page[b] for page in pages_in]) for b in range(BEATS_PER_PAGE)]


def comp_pages(result):
    """Compensation pages that left, by (die, wordline)."""
    return {(die, wl): page_data(result, index)
            for index, (wl, kind, die) in enumerate(wordlines_out(result)) if kind == COMP}


def tables(seed, count):
    rng = random.Random(seed)
    return [rng.getrandbits(64) for _ in range(count)]


# normal operation

def test_single_wordline_first_and_last():
    data = pages(5)
    table = 1 << 0b111111 | 1 << 0b000111
    events = [(table_header(table), True)] + wordline_packets(0o13, 5, data, first=True, last=True)
    result = run(events)

    assert result.irq_error == 0
    assert wordlines_out(result) == [(5, LP, 0o13), (5, MP, 0o13), (5, UP, 0o13), (5, COMP, 0o13)]
    assert all(dest == 1 for _, _, dest, _ in result.beats)
    assert result.beats[0][3] == tuser(5, LP, 0o13)
    assert page_data(result, 1) == data[1]

    # erased aggressor: index low bits are 111
    expected = [compensate(table, [data[0][b], data[1][b], data[2][b], BEAT_MASK, BEAT_MASK, BEAT_MASK])
                for b in range(BEATS_PER_PAGE)]
    assert page_data(result, 3) == expected
    assert result.credit_log == [(-1, 9), (len(events) - 1, 3)]


def test_three_wordline_run():
    data = {wl: pages(wl) for wl in (7, 8, 9)}
    table = random.Random(3).getrandbits(64)
    events = [(table_header(table), True)]
    events += wordline_packets(2, 7, data[7], first=True)
    events += wordline_packets(2, 8, data[8])
    events += wordline_packets(2, 9, data[9], last=True)
    result = run(events)

    assert result.irq_error == 0
    assert [(wl, kind) for wl, kind, _ in wordlines_out(result)] == [
        (wl, kind) for wl in (7, 8, 9) for kind in (LP, MP, UP, COMP)]

    for index, (wl, aggressor) in enumerate([(7, data[8]), (8, data[9]), (9, None)]):
        if aggressor is None:
            aggressor = [[BEAT_MASK] * BEATS_PER_PAGE] * 3
        pages_in = data[wl] + aggressor
        expected = [compensate(table, [page[b] for page in pages_in]) for b in range(BEATS_PER_PAGE)]
        assert page_data(result, 4 * index + 3) == expected

    # WL 7 leaves when WL 8 completes, and frees only its own slots
    assert result.credit_log[1:] == [(6 * 513, 3), (9 * 513, 3), (9 * 513, 3)]


def test_compensation_lookup_per_lane():
    rng = random.Random(11)
    for _ in range(20):
        table = rng.getrandbits(64)
        words = [rng.getrandbits(256) for _ in range(6)]
        beat = compensate(table, words)
        for lane in range(0, 256, 7):
            index = 0
            for word in words:
                index = index << 1 | (word >> lane & 1)
            assert beat >> lane & 1 == table >> index & 1


def test_table_index_order():
    # only entry 0b100000 set: victim LP one, every other page zero
    words = [BEAT_MASK, 0, 0, 0, 0, 0]
    assert compensate(1 << 0b100000, words) == BEAT_MASK
    assert compensate(1 << 0b000001, words) == 0


def test_erased_aggressor_example():
    # victim bits 1, 0, 1 against an erased aggressor give index 47
    words = [BEAT_MASK, 0, BEAT_MASK, BEAT_MASK, BEAT_MASK, BEAT_MASK]
    assert compensate(1 << 47, words) == BEAT_MASK
    assert compensate(BEAT_MASK >> 192 & ~(1 << 47), words) == 0


# table writes in flight

def test_table_write_with_pages_held_is_taken():
    ones = [[BEAT_MASK] * BEATS_PER_PAGE] * 3
    events = [(table_header(1 << 63), True)]
    events += page_packet(0, 1, LP, ones[0], first=True, last=True)
    events += [(table_header(0), True)]
    events += page_packet(0, 1, MP, ones[1], last=True)
    events += page_packet(0, 1, UP, ones[2], last=True)
    result = run(events)

    # every index bit is one, and entry 63 of the write before the UP is 0
    assert result.irq_error == 0
    assert page_data(result, 3) == [0] * BEATS_PER_PAGE


def test_write_after_each_up():
    # WL 7 leaves only when WL 8 is complete, after the write that follows
    # its own UP, and keeps its table all the same
    table = tables(5, 4)
    data = {wl: pages(wl) for wl in (7, 8, 9)}
    events = [(table_header(table[0]), True)]
    events += wordline_packets(2, 7, data[7], first=True) + [(table_header(table[1]), True)]
    events += wordline_packets(2, 8, data[8]) + [(table_header(table[2]), True)]
    events += wordline_packets(2, 9, data[9], last=True) + [(table_header(table[3]), True)]
    result = run(events)

    assert result.irq_error == 0
    assert comp_pages(result) == {
        (2, 7): comp_page(table[0], data[7], data[8]),
        (2, 8): comp_page(table[1], data[8], data[9]),
        (2, 9): comp_page(table[2], data[9]),
    }


def test_write_between_single_wordline_runs():
    table = tables(6, 3)
    data = {(0, 1): pages(1, 0), (9, 4): pages(4, 9), (0, 2): pages(2, 0), (9, 5): pages(5, 9)}
    events = [(table_header(table[0]), True)]
    events += wordline_packets(0, 1, data[(0, 1)], first=True, last=True)
    events += [(table_header(table[1]), True)]
    events += wordline_packets(9, 4, data[(9, 4)], first=True, last=True)
    events += wordline_packets(0, 2, data[(0, 2)], first=True, last=True)
    events += [(table_header(table[2]), True)]
    events += wordline_packets(9, 5, data[(9, 5)], first=True, last=True)
    result = run(events)

    assert result.irq_error == 0
    assert comp_pages(result) == {
        (0, 1): comp_page(table[0], data[(0, 1)]),
        (9, 4): comp_page(table[1], data[(9, 4)]),
        (0, 2): comp_page(table[1], data[(0, 2)]),
        (9, 5): comp_page(table[2], data[(9, 5)]),
    }


def test_aggressor_only_wordline_takes_no_table():
    table = tables(7, 3)
    data = {wl: pages(wl) for wl in (0, 1)}
    events = [(table_header(table[0]), True)]
    events += wordline_packets(0, 0, data[0], first=True)
    events += [(table_header(table[1]), True)]
    events += wordline_packets(0, 1, data[1], aggressor_only=True)
    events += [(table_header(table[2]), True)]
    events += wordline_packets(0, 1, data[1], first=True, last=True)
    result = run(events)

    assert result.irq_error == 0
    assert comp_pages(result) == {
        (0, 0): comp_page(table[0], data[0], data[1]),
        (0, 1): comp_page(table[2], data[1]),
    }


def test_write_between_short_up_and_its_resend():
    table = tables(8, 2)
    data = pages(3)
    events = [(table_header(table[0]), True)]
    events += page_packet(0, 3, LP, data[0], first=True, last=True)
    events += page_packet(0, 3, MP, data[1], last=True)
    events += page_packet(0, 3, UP, data[2][:10], last=True)
    events += [(table_header(table[1]), True)]
    events += page_packet(0, 3, UP, data[2], last=True)
    result = run(events)

    assert result.irq_error == ERROR_LENGTH
    assert page_data(result, 3) == comp_page(table[1], data)


def test_multi_beat_table_write_is_not_taken():
    table = tables(9, 2)
    data = pages(3)
    events = [(table_header(table[0]), True), (table_header(table[1]), False), (0, True)]
    events += wordline_packets(0, 3, data, first=True, last=True)
    result = run(events)

    assert result.irq_error == ERROR_LENGTH
    assert page_data(result, 3) == comp_page(table[0], data)


# errors and their credits

def test_short_page_returns_its_credit():
    data = pages(1)
    short = page_packet(0, 1, LP, data[0][:100], first=True)
    result = run(short + wordline_packets(0, 1, data, first=True, last=True))
    assert result.irq_error == ERROR_LENGTH
    assert result.credit_log[1] == (len(short) - 1, 1)
    assert len(wordlines_out(result)) == 4
    assert result.credits == 9 + 1 + 3


def test_long_page_drops_at_beat_511():
    data = pages(1)
    long = page_packet(0, 1, LP, data[0] + [0, 0], first=True)
    result = run(long + wordline_packets(0, 1, data, first=True, last=True))
    assert result.irq_error == ERROR_LENGTH
    assert result.credit_log[1] == (BEATS_PER_PAGE, 1)
    assert len(wordlines_out(result)) == 4


def test_short_aggressor_page_holds_the_victim():
    data = {wl: pages(wl) for wl in (0, 1)}
    events = wordline_packets(0, 0, data[0], first=True)
    events += page_packet(0, 1, LP, data[1][0], last=True)
    events += page_packet(0, 1, MP, data[1][1][:3], last=True)
    partial = run(events)
    assert partial.irq_error == ERROR_LENGTH
    assert wordlines_out(partial) == []
    events += page_packet(0, 1, MP, data[1][1], last=True)
    events += page_packet(0, 1, UP, data[1][2], last=True)
    assert len(wordlines_out(run(events))) == 8


def test_out_of_order_page():
    data = pages(1)
    events = page_packet(0, 1, LP, data[0], first=True, last=True)
    events += page_packet(0, 1, UP, data[2], last=True)
    result = run(events)
    assert result.irq_error == ERROR_ORDER
    assert result.credit_log[-1] == (BEATS_PER_PAGE + 1, 1)

    # the tracker entry stays, so the right page is still taken
    events += page_packet(0, 1, MP, data[1], last=True) + page_packet(0, 1, UP, data[2], last=True)
    assert len(wordlines_out(run(events))) == 4


def test_page_header_with_tlast_is_short():
    result = run([(page_header(0, 1, LP, first=True), True)])
    assert result.irq_error == ERROR_LENGTH
    assert result.credit_log[-1] == (0, 1)


def test_page_code_three():
    bad = [(page_header(0, 1, 3, first=True), False)] + [(0, False)] * 511 + [(0, True)]
    result = run(bad)
    assert result.irq_error == ERROR_ORDER
    assert result.credit_log[-1] == (0, 1)


def test_flag_mismatch_and_both_flags():
    data = pages(1)
    events = page_packet(0, 1, LP, data[0], first=True, last=True)
    events += page_packet(0, 1, MP, data[1], aggressor_only=True)
    assert run(events).irq_error == ERROR_ORDER

    both = page_packet(0, 1, LP, data[0], first=True, last=True, aggressor_only=True)
    result = run(both)
    assert result.irq_error == ERROR_ORDER
    assert result.credit_log[-1] == (0, 1)


def test_open_die_first_lp_is_an_order_error():
    data = pages(1)
    events = wordline_packets(0, 1, data, first=True)
    events += page_packet(0, 2, LP, data[0], first=True)
    assert run(events).irq_error == ERROR_ORDER


def test_reserved_kind_and_multi_beat_configuration():
    result = run([(3, False), (0, True)])
    assert result.irq_error == ERROR_RULE
    assert result.credit_log == [(-1, 9)]

    result = run([(table_header(5), False), (0, True)])
    assert result.irq_error == ERROR_LENGTH


def test_clear_errors():
    events = [(3, True), (clear_header(0b100), True)]
    assert run(events).irq_error == 0
    events = [(3, True), (clear_header(0b011), True)]
    assert run(events).irq_error == ERROR_RULE


def test_die_switch_rule_of_r1_rejected():
    # die 1 opens while die 0's last wordline has only its LP in
    data = {wl: pages(wl) for wl in (0, 1)}
    events = wordline_packets(0, 0, data[0], first=True)
    events += page_packet(0, 1, LP, data[1][0], last=True)
    breach = len(events)
    events += page_packet(1, 0, LP, pages(0, 1)[0], first=True)
    result = run(events)
    assert result.irq_error == ERROR_RULE
    assert result.credit_log[-1] == (breach, 1)

    # another die's page 3 breaks the rule before its order is looked at
    assert run(events[:breach] + [(page_header(1, 0, 3), False), (0, True)]).irq_error == ERROR_RULE

    # the legal switch after the UP of the last wordline
    events = events[:breach]
    events += page_packet(0, 1, MP, data[1][1], last=True)
    events += page_packet(0, 1, UP, data[1][2], last=True)
    events += wordline_packets(1, 0, pages(0, 1), first=True, last=True)
    result = run(events)
    assert result.irq_error == 0
    assert [die for _, kind, die in wordlines_out(result) if kind == COMP] == [0, 0, 1]


def test_aggressor_only_run_and_reopen():
    data = {wl: pages(wl) for wl in (0, 1)}
    events = wordline_packets(0, 0, data[0], first=True)
    events += wordline_packets(0, 1, data[1], aggressor_only=True)
    events += wordline_packets(0, 1, data[1], first=True, last=True)
    result = run(events)
    assert result.irq_error == 0
    assert [(wl, kind) for wl, kind, _ in wordlines_out(result)] == [
        (wl, kind) for wl in (0, 1) for kind in (LP, MP, UP, COMP)]
    assert result.credits == 9 + 9


# resets

def test_duplicate_after_hub_reset_is_discarded():
    data = pages(4)
    lp = page_packet(0, 4, LP, data[0], first=True, last=True)
    events = lp + [HUB_RESET] + lp
    events += page_packet(0, 4, MP, data[1], last=True) + page_packet(0, 4, UP, data[2], last=True)
    result = run(events)

    assert result.irq_error == 0
    assert len(wordlines_out(result)) == 4
    # recount: seven free slots and the spare, then the duplicate's credit
    # at its header
    assert result.credit_log[1:3] == [(len(lp), 8), (len(lp) + 1, 1)]


def test_hub_reset_mid_page_aborts_it():
    data = pages(4)
    lp = page_packet(0, 4, LP, data[0], first=True, last=True)
    events = lp[:300] + [HUB_RESET] + wordline_packets(0, 4, data, first=True, last=True)
    result = run(events)
    assert result.irq_error == 0
    assert len(wordlines_out(result)) == 4
    assert result.credit_log[1] == (300, 9)


def test_hub_reset_keeps_an_accepted_write():
    table = tables(10, 2)
    data = pages(4)
    lp = page_packet(0, 4, LP, data[0], first=True, last=True)
    rest = page_packet(0, 4, MP, data[1], last=True) + page_packet(0, 4, UP, data[2], last=True)
    before = [(table_header(table[0]), True)] + lp + [(table_header(table[1]), True), HUB_RESET]

    # The hub resends its last finished page and the write after it, and the
    # block keeps the accepted write also where only the page or nothing is
    # resent.
    for resend in (lp + [(table_header(table[1]), True)], lp, []):
        result = run(before + resend + rest)
        assert result.irq_error == 0
        assert page_data(result, 3) == comp_page(table[1], data)


def test_core_reset_clears_every_table():
    table = tables(11, 2)
    data = {wl: pages(wl) for wl in (0, 1)}
    events = [(table_header(table[0]), True)]
    events += wordline_packets(0, 0, data[0], first=True)
    events += [(table_header(table[1]), True)]
    events += page_packet(0, 1, LP, data[1][0], last=True)
    events += [CORE_RESET]
    events += wordline_packets(0, 0, data[0], first=True, last=True)
    result = run(events)

    assert result.irq_error == 0
    assert comp_pages(result) == {(0, 0): [0] * BEATS_PER_PAGE}


def test_core_reset_clears_everything():
    data = pages(4)
    events = [(3, True), (table_header(1), True)]
    events += page_packet(0, 4, LP, data[0], first=True, last=True)
    events += [CORE_RESET]
    events += wordline_packets(0, 4, data, first=True, last=True)
    result = run(events)
    assert result.irq_error == 0
    assert result.credit_log[1] == (len(events) - 3 * 513 - 1, 9)
    assert all(word == 0 for word in page_data(result, 3))
