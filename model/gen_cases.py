#!/usr/bin/env python3
# Writes the directed cases of the testbench into tests/cases/, one file per run.

import os
import random
import sys

from ohp_model import (Case, PortConfig, PortModel, SliceConfig, ROW_WORDS, SLOTS, OWNER_NONE,
                       CTRL_ADD, CTRL_REMOVE, CTRL_NORM, DSK_WINDOW)

GENERATOR = 'model/gen_cases.py'
FULL = 956

PORT_ID = 0x4F485001
TOP_ID = 0x4F485401

# parameter keys read by the testbench
PARAM_OREADY_RANDOM = 1
PARAM_SOFT_WINDOW = 2
PARAM_RELEASE = 3
PARAM_BISECT = 4
PARAM_BISECT_TOTAL = 5
PARAM_BIST_START = 6
PARAM_STRESS = 7
PARAM_PERIOD = 8
PARAM_BISECT_PORTS = 9

# cycles between the bist starts of successive ports
BIST_STAGGER = 60


def owner_table(rng):
    clients = rng.sample(range(80), 8)
    return [OWNER_NONE if rng.random() < 0.2 else rng.choice(clients) for _ in range(SLOTS)]


def plain_port(case, index, rng, mfas_base, omfi_base, skew_max=24, valid_type=3):
    config = PortConfig(index, 0x100 + 17 * index + case.seed, mfas_base, omfi_base,
                        860 + rng.randrange(60), owner_table(rng))
    phase = rng.randrange(300)
    for s in range(4):
        config.slices[s] = SliceConfig(rng.randrange(16), rng.randrange(skew_max + 1), valid_type, phase)
    return case.add_port(config)


def timing_of(config, cycles):
    return PortModel(config, cycles)


def resize_byte(ctrl, tsgs):
    return (ctrl << 6) | (tsgs << 5)


def resize(config, frame, slice_, ctrl, tpid, tsgs=1):
    config.resize[(frame, slice_)] = (resize_byte(ctrl, tsgs), tpid)


def start_tables(case):
    for config in case.ports:
        case.host_table(0, config.index)


def status_reads(case, cycle, ports, counters=(), registers=(0x002, 0x003), step=40):
    for port in ports:
        for address in registers:
            case.read(cycle, port, address)
            cycle += step
        for event in counters:
            case.read(cycle, port, 0x800 + event)
            cycle += step
    return cycle


def counter_reads(case, cycle, ports, step=12):
    for port in ports:
        for event in range(16):
            case.read(cycle, port, 0x800 + event)
            cycle += step
    return cycle


def table_reads(case, cycle, port, slots, step=12):
    for slot in slots:
        case.read(cycle, port, 0x100 + slot)
        case.read(cycle + step, port, 0x180 + slot)
        cycle += 2 * step
    return cycle


def psi_reads(case, cycle, ports, addresses, step=16):
    for port in ports:
        for address in addresses:
            case.read(cycle, port, 0x200 + address)
            cycle += step
    return cycle


def clear_alarms(case, cycle, ports):
    for port in ports:
        case.write(cycle, port, 0x003, 0xFFFFF)
        cycle += 2
    return cycle


# run 2: alignment at all 16 byte offsets, loss and regain of frame and multiframe

def case_align():
    rng = random.Random(2)
    case = Case('align', 17 * FULL + 400, 2)
    for p in range(8):
        config = plain_port(case, p, rng, 120, rng.randrange(240), skew_max=28, valid_type=0 if p == 7 else 3)
        for s in range(4):
            config.slices[s].offset = (4 * p + s) % 16
    ports = case.ports
    # four missing FAS, one found and four more missing keep frame
    for frame in (5, 6, 7, 8, 10, 11, 12, 13):
        ports[0].fas_bad[frame] = 0x2
    for frame in range(5, 10):
        ports[1].fas_bad[frame] = 0x4
    for frame in range(5, 11):
        ports[2].fas_bad[frame] = 0xF
    timing = timing_of(ports[2], case.cycles)
    change = timing.fas_time(10, 0) + 500
    for s in range(4):
        ports[2].offsets.append((change, 1 << s, (ports[2].slices[s].offset + 7) % 16))
    for frame in range(5, 9):
        ports[3].mfas_bad[frame] = 0x1
    for frame in range(5, 10):
        ports[4].mfas_bad[frame] = 0x8
    ports[5].mfas_jumps.append((5, (ports[5].mfas_true(5) + 100) & 0xFF))
    ports[6].omfi_bad[7] = 0xF
    for frame in range(5, 10):
        ports[7].fas_bad[frame] = 0x1
    for frame in range(11, 16):
        ports[0].mfas_bad[frame] = 0xF
        ports[3].mfas_bad[frame] = 0xF
    start_tables(case)
    end = timing_of(ports[0], case.cycles).fas_time(16, 0) + 300
    cycle = status_reads(case, end, range(8), step=14)
    cycle = counter_reads(case, cycle, range(8))
    cycle = clear_alarms(case, cycle + 40, range(8))
    status_reads(case, cycle + 60, range(8), registers=(0x003,), step=14)
    return case


# run 3: the deskew window

def case_deskew():
    rng = random.Random(3)
    case = Case('deskew', 13 * FULL + 400, 3)
    for p in range(8):
        plain_port(case, p, rng, 40, rng.randrange(240))
    ports = case.ports
    for s, skew in enumerate((0, 62, 30, 10)):
        ports[0].slices[s].skew = skew
        ports[0].slices[s].offset = 5
    for s, skew in enumerate((63, 0, 20, 40)):
        ports[1].slices[s].skew = skew
        ports[1].slices[s].offset = 11
    for s, skew in enumerate((0, 62, 31, 5)):
        ports[2].slices[s].skew = skew
        ports[2].slices[s].offset = 0
    timing = timing_of(ports[2], case.cycles)
    ports[2].stalls.append((timing.fas_time(6, 1) + 500, 0x2))
    ports[2].stalls.append((timing.fas_time(8, 0) + 500, 0x1))
    for s in range(4):
        ports[3].slices[s] = SliceConfig(3 * s, 0, 1 if s == 0 else 0, 0)
    for s in range(4):
        ports[4].slices[s] = SliceConfig(2 * s + 1, 0, 2 if s == 2 else 0, 0)
    for s, (offset, skew) in enumerate(((0, 2), (3, 0), (9, 62), (15, 10))):
        ports[5].slices[s].offset = offset
        ports[5].slices[s].skew = skew
    for s, skew in enumerate((40, 0, 10, 20)):
        ports[6].slices[s] = SliceConfig(rng.randrange(16), skew, 1, 17)
    for config in ports:
        for frame in range(6, 10):
            config.mfas_bad[frame] = 1 << (config.index % 4)
        config.mfas_bad[11] = 1 << ((config.index + 2) % 4)

    # port 0 alone queues GCC records for two frames with the host stream stalled, and
    # drains them slowly across its next record writes, so that pops meet writes
    timing0 = timing_of(ports[0], case.cycles)
    for config in ports[1:]:
        case.write(timing0.ds_time(8, 300) + config.index, config.index, 0x001, 0x4)
        case.write(timing0.ds_time(11, 3 * ROW_WORDS) + 200 + config.index, config.index, 0x001, 0x6)
    stall = timing0.ds_time(8, 3 * ROW_WORDS) + 60
    release = timing0.ds_time(11, 3 * ROW_WORDS) - 24
    case.ready_low.append((stall, release - stall))
    for i in range(16):
        case.ready_low.append((release + 5 * i + 1, 4))
    start_tables(case)
    for p in (0, 3, 5, 6):
        lead = timing_of(ports[p], case.cycles).max_lead
        assert lead <= DSK_WINDOW, (p, lead)
    end = timing_of(ports[7], case.cycles).fas_time(12, 0) + 200
    cycle = status_reads(case, end, range(8), step=14)
    # in the order in which the ports reach their first restart below
    counter_reads(case, cycle, (7, 0, 1, 2, 5, 3, 4, 6))

    # then every port restarts four times, each slice in turn being the one whose start the
    # stop clears
    case.cycles = 25 * FULL + 800
    end = 0
    for config in ports:
        # the ports at 239 words in 300 cycles are two frames behind the others by now
        setup = 12 if config.index not in (3, 4, 6) else 10
        restarts(case, config, setup, [setup + 2 * (j + 1) for j in range(4)])
        end = max(end, timing_of(config, case.cycles).fas_time(setup + 12, 0) + 200)
    cycle = status_reads(case, end, range(8), step=14)
    counter_reads(case, cycle, range(8))
    return case


# Each stop falls after one slice, the leader, has written the start of a frame and before the
# others write it, so the stop clears the leader's start and the next run must begin one frame
# later. The stop is a one-cycle idle of the other slices while the leader is 62 words ahead,
# after which the leader idles until it is only the planned lead ahead. The lanes run at full
# rate from the setup on.
STOP_AFTER = 6


def restarts(case, config, setup_frame, stops):
    p = config.index
    timing = timing_of(config, case.cycles)
    begin = max(timing.fas_time(setup_frame, s) for s in range(4)) + 300
    lanes = sum(1 << s for s in range(4) if config.slices[s].valid_type != 3)
    if lanes:
        config.patterns.append((begin, lanes, 3, 0))
        timing = timing_of(config, case.cycles)
    base = [timing.completed[s][begin] - begin for s in range(4)]
    delay = [0] * 4

    def start_of(s, frame):
        return FULL * frame - base[s] + delay[s]

    # water filling: the slices with the most left to wait idle first, so that the lead moves
    # straight from the old arrangement to the new one
    def settle(cycle, gaps):
        position = [base[s] + cycle - delay[s] for s in range(4)]
        front = min(position[s] + gaps[s] for s in range(4))
        need = [position[s] + gaps[s] - front for s in range(4)]
        order = sorted(range(4), key=lambda s: -need[s])
        for i in range(4):
            length = need[order[i]] - (need[order[i + 1]] if i < 3 else 0)
            if length > 0:
                config.stalls.append((cycle, sum(1 << order[k] for k in range(i + 1)), length))
                for k in range(i + 1):
                    need[order[k]] -= length
                    delay[order[k]] += length
                cycle += length
        return cycle

    cycle = begin + 20
    plan = []
    settled = None
    for j, frame in enumerate(stops):
        leader = (p + j) % 4
        last = (p + j + 2) % 4
        lead = 10 + (17 * (4 * p + j) + 7) % 47
        wait = DSK_WINDOW + 1 - lead
        gaps = [0] * 4
        for s in range(4):
            if s == last:
                gaps[s] = DSK_WINDOW
            elif s != leader:
                gaps[s] = max(wait, 16) + (13 * (p + s + j)) % (DSK_WINDOW - 2 - max(wait, 16))
        cycle = settle(cycle, gaps)
        settled = settled or cycle
        stop = start_of(leader, frame) + STOP_AFTER
        assert cycle < stop - 200, (p, j)
        others = 0xF & ~(1 << leader)
        config.stalls.append((stop, others, 1))
        for s in range(4):
            delay[s] += 1 if s != leader else wait
        config.stalls.append((stop + 2, 1 << leader, wait))
        assert stop + 2 + wait < start_of(last, frame), (p, j)
        plan.append((frame, stop, leader, last, lead))
        cycle = max(start_of(s, frame + 1) for s in range(4)) + 150

    # the model must see each stop and restart as planned
    timing = timing_of(config, case.cycles)
    for frame, stop, leader, last, lead in plan:
        assert stop in timing.over_window and stop - 1 not in timing.over_window, (p, frame)
        restart = [timing.fas_time(frame + 1, s) for s in range(4)]
        assert max(range(4), key=lambda s: restart[s]) == last, (p, frame)
        assert timing.lead[max(restart)] == lead, (p, frame, timing.lead[max(restart)], lead)
    stops = [settled] + [stop + 4 for _, stop, _, _, _ in plan] + [case.cycles]
    for after, until in zip(stops, stops[1:]):
        window = [t for t in timing.over_window if after < t < until - 4]
        assert not window, (p, window[:3])


# run 4: resizes. An omfi relock brings a slot's multiframe position back three frames
# after its ADD, so that a resize needs four frames rather than twenty.

def omfi_back(config, frame):
    config.omfi_jumps.append((frame, (config.omfi_true(frame - 1) - 2) % 240))


def case_resize():
    rng = random.Random(4)
    case = Case('resize', 27 * FULL + 400, 4)
    # ports 1, 4 and 5 run three, four and one positions ahead of the others, so that their
    # commits take slots 8, 9 and 6 of each slice rather than the 5 of the other ports
    ahead = {1: 3, 4: 4, 5: 1}
    for p in range(8):
        plain_port(case, p, rng, 240 if p == 6 else 245, (239 + ahead.get(p, 0)) % 240)
    ports = case.ports

    # no slot starts unallocated, so that each commit shows the whole working copy on the tags
    for config in ports:
        config.owners = [(13 * k + config.index) % 80 if owner == OWNER_NONE else owner
                         for k, owner in enumerate(config.owners)]
        config.owners[26] = 20
        config.msi_tables[0] = list(config.owners)
        omfi_back(config, 12 if config.index == 6 else 7)

    # two successive resizes with a soft reset between them. In the first, a second client
    # arms only once its slot is acknowledged again, and five more hold contexts 2 to 6, the
    # last with unacknowledged slots, until the soft reset frees them.
    resize(ports[0], 6, 0, CTRL_ADD, 7)
    resize(ports[0], 6, 1, CTRL_ADD, 10, tsgs=0)
    resize(ports[0], 6, 2, CTRL_ADD, 7)
    resize(ports[0], 6, 3, CTRL_ADD, 10)
    resize(ports[0], 7, 0, CTRL_ADD, 30)
    resize(ports[0], 7, 1, CTRL_REMOVE, 7)
    resize(ports[0], 7, 2, CTRL_ADD, 31)
    resize(ports[0], 7, 3, CTRL_ADD, 32)
    resize(ports[0], 9, 0, CTRL_NORM, 7)
    resize(ports[0], 9, 1, CTRL_ADD, 10)
    resize(ports[0], 9, 2, CTRL_ADD, 33)
    resize(ports[0], 9, 3, CTRL_NORM, 10)
    resize(ports[0], 10, 0, CTRL_ADD, 34, tsgs=0)
    resize(ports[0], 10, 1, CTRL_ADD, 34, tsgs=0)
    timing0 = timing_of(ports[0], case.cycles)
    reset0 = timing0.fas_time(11, 0) + 300
    case.soft_reset(0, reset0, reset0 + 100)

    # in the second, eight clients take every context again and contexts 4 and 6 commit
    ports[0].mfas_jumps.append((12, 244))
    omfi_back(ports[0], 19)
    for s in range(4):
        resize(ports[0], 17, s, CTRL_ADD, 40 + s)
        resize(ports[0], 18, s, CTRL_ADD, 44 + s)
    resize(ports[0], 21, 0, CTRL_NORM, 44)
    resize(ports[0], 21, 2, CTRL_NORM, 46)

    # two contexts commit at one boundary, the lower one wins slot 48
    resize(ports[1], 6, 0, CTRL_ADD, 7)
    resize(ports[1], 6, 1, CTRL_REMOVE, 9)
    resize(ports[1], 6, 2, CTRL_ADD, 7)
    resize(ports[1], 6, 3, CTRL_ADD, 9)
    resize(ports[1], 9, 0, CTRL_NORM, 7)
    resize(ports[1], 9, 2, CTRL_ADD, 9)
    resize(ports[1], 9, 3, CTRL_NORM, 9)

    # commit against a sweep of owner writes
    for s in range(4):
        resize(ports[2], 6, s, CTRL_ADD, 11)
    resize(ports[2], 9, 0, CTRL_NORM, 11)
    timing2 = timing_of(ports[2], case.cycles)
    boundary = timing2.ds_time(11, 1)
    swept = [k for k in range(SLOTS) if k % 4 != 1 or k in (5, 45)]
    rng.shuffle(swept)
    for i, slot in enumerate(swept):
        case.write(boundary - 45 + i, 2, 0x100 + slot, (slot * 37 + 11) % 80)
    cycle = timing2.fas_time(12, 0) + 100
    for slot in sorted(swept) + [25, 65, 1, 13]:
        case.read(cycle, 2, 0x100 + slot)
        case.read(cycle + 14, 2, 0x180 + slot)
        cycle += 28

    # soft reset between two working-copy writes, then another client's commit
    for s in range(4):
        resize(ports[3], 6, s, CTRL_ADD, 13)
    resize(ports[3], 9, 0, CTRL_NORM, 13)
    timing3 = timing_of(ports[3], case.cycles)
    writing = timing3.ds_time(10, 0)
    case.soft_reset(3, writing + 27, writing + 227)
    ports[3].mfas_jumps.append((11, 244))
    omfi_back(ports[3], 18)
    resize(ports[3], 17, 2, CTRL_ADD, 15)
    resize(ports[3], 20, 2, CTRL_NORM, 15)
    cycle = timing3.fas_time(14, 0) + 300
    for slot in (5, 25, 45, 65, 52):
        case.read(cycle, 3, 0x180 + slot)
        cycle += 30

    # context overflow, and the first context still commits
    tpid = 30
    for frame in (6, 7, 9, 10, 11):
        for s in range(4):
            resize(ports[4], frame, s, CTRL_ADD, tpid)
            tpid += 1
    resize(ports[4], 9, 0, CTRL_NORM, 30)

    # eight clients hold every context, the last with 16 unacknowledged slots when context 3
    # arms. Port 6 is five frames behind the others in MFAS, so that the records fill frames 6
    # to 11 and the norm, on the slot of frame 11, comes after the OMFI steps back.
    for s in range(4):
        resize(ports[6], 6, s, CTRL_ADD, 90 + s)
    for s in range(3):
        resize(ports[6], 7, s, CTRL_ADD, 94 + s)
    resize(ports[6], 7, 3, CTRL_ADD, 97, tsgs=0)
    for frame in (8, 9, 10):
        for s in range(4):
            resize(ports[6], frame, s, CTRL_ADD, 97, tsgs=0)
    for s in range(3):
        resize(ports[6], 11, s, CTRL_REMOVE, 97, tsgs=0)
    resize(ports[6], 11, 3, CTRL_ADD, 93)
    resize(ports[6], 14, 3, CTRL_NORM, 93)

    # two commits of context 0 on port 7 with no soft reset between them, the second after
    # an MFAS jump, so that the rows of the first commit must have been released
    resize(ports[7], 6, 2, CTRL_ADD, 41)
    resize(ports[7], 6, 3, CTRL_REMOVE, 41)
    resize(ports[7], 9, 2, CTRL_NORM, 41)
    ports[7].mfas_jumps.append((8, 240))
    omfi_back(ports[7], 19)
    resize(ports[7], 18, 1, CTRL_ADD, 50)
    resize(ports[7], 21, 1, CTRL_NORM, 50)

    # a norm that cannot arm beside one that does
    resize(ports[5], 6, 0, CTRL_ADD, 21)
    resize(ports[5], 6, 1, CTRL_ADD, 20, tsgs=0)
    resize(ports[5], 6, 2, CTRL_ADD, 20)
    resize(ports[5], 9, 0, CTRL_NORM, 21)
    resize(ports[5], 9, 2, CTRL_NORM, 20)

    # every slice of the ports that are done loses its multiframe
    for config in ports:
        if config.index not in (0, 3, 6, 7):
            for frame in range(13, 18):
                config.mfas_bad[frame] = 0xF

    start_tables(case)
    timing7 = timing_of(ports[7], case.cycles)
    status_reads(case, timing7.fas_time(12, 0) + 600, (4, 5), registers=(0x002, 0x003), step=30)
    end = timing7.fas_time(25, 0) + 300
    cycle = status_reads(case, end, range(8), step=14)
    cycle = counter_reads(case, cycle, range(8))
    for port, slots in ((0, (5, 25, 26, 45, 65, 34, 74, 6, 14, 54)), (1, (8, 28, 48, 68, 26)),
                        (3, (5, 25, 45, 65, 52)), (4, (9, 29, 5)), (5, (6, 26, 46, 5)), (6, (65, 70, 66, 10, 25)), (7, (45, 65, 34, 54))):
        cycle = table_reads(case, cycle, port, slots, step=14)
    return case


# run 5: bip and psi errors, omfi at every multiframe position, and the host stream under
# back-pressure with the requests that meet (counter read and increment, alarm clear and
# event, psi read and capture)

def case_bip_psi_host():
    rng = random.Random(5)
    case = Case('bip_psi_host', 27 * FULL + 400, 5)
    omfi = (0, 23, 46, 69, 92, 115, 138, 225)
    for p in range(8):
        plain_port(case, p, rng, 252, omfi[p])
    ports = case.ports
    ports[0].sm_error[(7, 0)] = 0x01
    ports[0].sm_error[(9, 0)] = 0x80
    ports[0].sm_error[(10, 0)] = 0xFF
    ports[0].pm_error[(8, 3)] = 0x10
    for s in range(4):
        ports[1].sm_error[(12, s)] = 1 << s
        ports[1].pm_error[(12, s)] = 0x40 >> s
    timing2 = timing_of(ports[2], case.cycles)
    reset2 = timing2.fas_time(8, 0) + 400
    case.soft_reset(2, reset2, reset2 + 100)
    for s in range(4):
        ports[2].sm_error[(11, s)] = 0x3
        ports[2].pm_error[(11, s)] = 0x5
    ports[2].sm_error[(18, 1)] = 0x8
    wrong = list(ports[2].owners)
    wrong[10] ^= 0x01
    ports[2].msi_tables[1] = wrong
    ports[2].msi_select.append((0, 1, 0x22, 0))
    for frame in range(7, 15):
        ports[3].pm_error[(frame, 1)] = 0x20
    wrong = list(ports[1].owners)
    wrong[33] = (wrong[33] + 1) % 80
    ports[1].msi_tables[1] = wrong
    ports[1].msi_select.append((0, 1, 0x22, 0))
    ports[3].msi_select.append((0, 0, 0x21, 0))
    ports[4].msi_select.append((0, 0, 0x21, 0))
    flagged = [v | 0x80 if i % 3 == 0 else v for i, v in enumerate(ports[5].owners)]
    ports[5].msi_tables[1] = flagged
    ports[5].msi_select.append((0, 1, 0x21, 0))
    wrong = list(ports[6].owners)
    wrong[79] = (wrong[79] + 5) % 80
    ports[6].msi_tables[1] = wrong
    ports[6].msi_select.append((0, 1, 0x22, 0))
    ports[6].omfi_bad[13] = 0xF

    # errors in every frame for the two bisections, port 7 counter and port 4 alarm
    for frame in range(6, 17):
        ports[7].sm_error[(frame, 0)] = 0x01
        ports[4].pm_error[(frame, 0)] = 0x02
    start_tables(case)
    case.write(700, 3, 0x001, 0x2)
    case.write(702, 5, 0x004, 0x21)

    # host stress with constant answers
    timing0 = timing_of(ports[0], case.cycles)
    timing4 = timing_of(ports[4], case.cycles)
    timing7 = timing_of(ports[7], case.cycles)
    cycle = 800
    while cycle < timing0.fas_time(4, 0):
        choice = rng.randrange(8)
        port = rng.randrange(8)
        if choice == 0:
            case.read(cycle, port, 0x000, ('mask', PORT_ID, 0xFFFFFFFF))
        elif choice == 1:
            case.read(cycle, 8, 0x000, ('mask', TOP_ID, 0xFFFFFFFF))
        elif choice == 2:
            case.read(cycle, port, 0x000, ('mask', PORT_ID, 0xFFFFFFFF))
        elif choice == 3:
            case.read(cycle, port, 0x002, ('mask', 0, 0x1800))
        else:
            case.write(cycle, port, 0x003, 0)
        cycle += 1 + rng.randrange(16)
    case.params[PARAM_STRESS] = (800 << 32) | cycle

    # dropped commands, unlisted addresses and read-only registers
    cycle += 40
    case.read(cycle, 8, 0x002, ('mask', 0x0, 0xFFFFFFFF))
    case.command(cycle + 30, 0, 2, 0x004, 0x11, None)
    case.command(cycle + 31, 3, 2, 0x004, 0x12, None)
    case.command(cycle + 32, 15, 8, 0x002, 0x1, None)
    case.read(cycle + 40, 2, 0x004, ('mask', 0x22, 0xFFFFFFFF))
    case.read(cycle + 70, 8, 0x002, ('mask', 0x1, 0xFFFFFFFF))
    case.write(cycle + 100, 8, 0x002, 0x1)
    case.read(cycle + 110, 8, 0x002, ('mask', 0x0, 0xFFFFFFFF))
    case.command(cycle + 140, 1, 9, 0x004, 0x13, None)
    case.command(cycle + 141, 2, 12, 0x000, 0, ('none', 0, 0))
    case.read(cycle + 170, 8, 0x002, ('mask', 0x1, 0xFFFFFFFF))
    case.write(cycle + 200, 8, 0x002, 0x1)
    case.write(cycle + 201, 6, 0x000, 0x12345678)
    case.write(cycle + 202, 6, 0x180, 0x11)
    case.write(cycle + 203, 8, 0x000, 0x0)
    cycle += 240
    for target, address, value in ((6, 0x000, PORT_ID), (8, 0x000, TOP_ID), (6, 0x005, 0), (6, 0x0FF, 0),
                                   (6, 0x150, 0), (6, 0x1D0, 0), (6, 0x300, 0), (6, 0x7FF, 0), (6, 0x810, 0),
                                   (8, 0x003, 0), (8, 0x018, 0), (8, 0x002, 0)):
        case.read(cycle, target, address, ('mask', value, 0xFFFFFFFF))
        cycle += 30
    case.read(cycle, 6, 0x180, ('mask', ports[6].owners[0], 0xFFFFFFFF))

    # psi reads around the capture of the next address
    for frame in range(5, 8):
        capture = timing7.ds_time(frame, 3 * ROW_WORDS)
        previous = ports[7].mfas_true(frame - 1)
        for i in range(20):
            case.read(capture - 150 + 16 * i, 7, 0x200 + previous)
    case.params[PARAM_BISECT] = (timing7.ds_time(7, 0) << 32) | timing4.ds_time(7, 2 * ROW_WORDS)
    case.params[PARAM_BISECT_TOTAL] = 11
    case.params[PARAM_PERIOD] = FULL
    case.params[PARAM_BISECT_PORTS] = (7 << 8) | 4
    case.params[PARAM_OREADY_RANDOM] = (timing0.fas_time(2, 0) << 32) | timing0.fas_time(17, 0)

    # psi reads around the check, 13 cycles apart so that some meet a check read and wait, then results
    check = timing0.ds_time(26, 0)
    for i, address in enumerate((3, 4, 5, 9, 12, 16, 20)):
        case.read(check - 20 + 13 * i, 0, 0x200 + address)
    # every checked address of every port, some twice, since a read must leave the word as it was
    cycle = psi_reads(case, check + 300, range(8), [0] + list(range(2, 22)) + [0, 11], step=15)
    for port in range(8):
        case.read(cycle, port, 0x002)
        cycle += 14
        if port != 4:
            case.read(cycle, port, 0x003)
            cycle += 14
        for event in range(16):
            if port != 7 or event != 0:
                case.read(cycle, port, 0x800 + event)
                cycle += 12
    return case


# run 6: gcc packets with a soft reset in mid-packet, a read queued behind it and a bist
# start refused until the queue is empty; bist refused in traffic, accepted in soft reset
# on every port, and psi and gcc data that change afterwards

def case_gcc_bist():
    rng = random.Random(6)
    case = Case('gcc_bist', 21 * FULL + 400, 6)
    for p in range(8):
        plain_port(case, p, rng, 253, rng.randrange(240))
    ports = case.ports
    timing = timing_of(ports[0], case.cycles)

    # refused in traffic, and flagged on that port alone
    case.write(timing.fas_time(4, 0) + 300, 8, 0x001, 1 << 5)
    for port in range(8):
        case.read(timing.fas_time(4, 0) + 400 + 14 * port, 8, 0x010 + port,
                  ('mask', 0x4 if port == 5 else 0x0, 0xFFFFFFFF))
    case.write(timing.fas_time(4, 0) + 600, 8, 0x015, 0x4)

    # psi of mfas 0 and 2 before bist, read twice
    psi_reads(case, timing.fas_time(5, 0) + 800, range(8), (0, 2, 0))

    # a stall fills the gcc queues, then port 3 is reset in mid-packet
    stall = timing.fas_time(6, 0) + 300
    release = timing.fas_time(8, 0)
    case.ready_low.append((stall, release - stall))
    case.params[PARAM_SOFT_WINDOW] = (release << 32) | (release + 900)

    # bist on every port in soft reset
    soft = release + 1500
    start = soft + 400
    bist_end = start + 3800
    for port in range(8):
        if port != 3:
            case.write(soft + port, port, 0x001, 0x7)
    case.write(start + 500, 1, 0x001, 0x6)
    case.read(start + 700, 1, 0x002, ('mask', 0x1800, 0x1800))
    case.soft_window(3, release, release + 900, bist_end, bist_end)
    for port in range(8):
        begin = start + BIST_STAGGER * port
        case.bist_window(port, begin, begin + 2600, bist_end - 200)
        if port != 1:
            case.write(bist_end + port, port, 0x001, 0x6)
    case.params[PARAM_BIST_START] = (start << 32) | (bist_end - 200)
    case.params[PARAM_RELEASE] = bist_end

    # done is cleared on some ports only
    for i, port in enumerate((0, 1, 4, 5)):
        case.write(bist_end + 40 + i, 8, 0x010 + port, 0x2)
    for port in range(8):
        case.read(bist_end + 60 + 14 * port, 8, 0x010 + port,
                  ('mask', 0x0 if port in (0, 1, 4, 5) else 0x2, 0xFFFFFFFF))

    # port 1 leaves soft reset when bist ends, which the specification does not time
    for config in ports:
        changed = list(config.owners)
        for slot in (0, 20, 41, 60):
            changed[slot] = (changed[slot] + 3) % 80 if changed[slot] != 5 else 2
        config.msi_tables[1] = changed
        config.msi_select.append((15, 1, 0x22, 1))
        if config.index != 1:
            config.mfas_jumps.append((15, 255))
    start_tables(case)
    cycle = timing.fas_time(20, 0) + 100
    for port in (0, 2, 3, 4, 5, 6, 7):
        for address in (2, 3):
            case.read(cycle, port, 0x200 + address)
            cycle += 24

    # bist leaves zeros where nothing has been captured since
    cycle = psi_reads(case, cycle, range(8), (5, 6, 100, 200))
    cycle = status_reads(case, cycle, range(8), registers=(0x003,), step=14)
    counter_reads(case, cycle, range(8))
    return case


# run 9: every reset alone and together, at its minimum length, in mid-traffic

def case_resets():
    rng = random.Random(9)
    case = Case('resets', 19 * FULL + 400, 9)
    for p in range(8):
        plain_port(case, p, rng, 10, rng.randrange(240))
    ports = case.ports
    timing = timing_of(ports[0], case.cycles)

    # owner tables at their reset value before the host loads them
    cycle = 0
    for port in range(8):
        cycle = table_reads(case, cycle, port, (0, 41, 79))
    for port in range(8):
        case.host_table(cycle + 20, port)

    # registers away from their reset values, alarms and counts before the first reset
    for port in range(8):
        case.write(900 + port, port, 0x004, 0x35)
    case.write(910, 1, 0x001, 0x2)
    ports[3].sm_error[(5, 0)] = 0x04
    ports[5].pm_error[(6, 2)] = 0x20

    # GCC_EN drops for a while inside one frame of every port, whose records are then lost
    for config in ports:
        frame_timing = timing_of(config, case.cycles)
        case.write(frame_timing.ds_time(4, 200), config.index, 0x001, 0x4)
        case.write(frame_timing.ds_time(4, 400), config.index, 0x001, 0x6 if config.index != 1 else 0x2)
    case.write(timing.fas_time(5, 0), 8, 0x001, 1 << 6)
    case.command(timing.fas_time(5, 0) + 10, 7, 8, 0x000, 0, None)

    # soft reset keeps the registers
    soft = timing.fas_time(6, 0) + rng.randrange(700)
    case.write(soft, 2, 0x001, 0x7)
    for i in range(3):
        case.write(soft + 1 + i, 2, 0x004, 0x36)
    case.write(soft + 4, 2, 0x001, 0x6)
    case.read(soft + 5, 2, 0x001, ('mask', 0x6, 0xFFFFFFFF))
    case.read(soft + 20, 2, 0x004, ('mask', 0x36, 0xFFFFFFFF))
    case.read(soft + 34, 1, 0x001, ('mask', 0x2, 0xFFFFFFFF))
    table_reads(case, soft + 48, 2, (3, 44, 79))

    # rst_n brings every register back
    first = timing.fas_time(8, 0) + rng.randrange(700)
    case.rst(first, 16)
    release = first + 16
    case.read(release, 8, 0x000, ('mask', TOP_ID, 0xFFFFFFFF))
    case.read(release + 1, 3, 0x001, ('mask', 0x6, 0xFFFFFFFF))
    case.read(release + 2, 3, 0x003, ('mask', 0x0, 0xFFFFFFFF))
    case.read(release + 3, 3, 0x800, ('range', 0, 0))
    case.read(release + 4, 5, 0x806, ('range', 0, 0))
    case.read(release + 5, 8, 0x002, ('mask', 0x0, 0xFFFFFFFF))
    case.read(release + 6, 8, 0x016, ('mask', 0x0, 0xFFFFFFFF))
    cycle = release + 80
    for port in range(8):
        for address, value in ((0x001, 0x6), (0x003, 0x0), (0x004, 0x22)):
            case.read(cycle, port, address, ('mask', value, 0xFFFFFFFF))
            cycle += 12
        cycle = table_reads(case, cycle, port, sorted(set((0, 79)) | set(range(port, SLOTS, 8))))

    # the owner tables of the upper ports stay at their reset value while they relock, and
    # the whole working copy of one of them is read meanwhile
    for port in range(8):
        case.host_table(cycle + 100 if port < 4 else timing.fas_time(13, 0) - 300, port)
    cycle += 100 + 4 * SLOTS + 40
    for slot in range(SLOTS):
        case.read(cycle, 4, 0x180 + slot)
        cycle += 12

    both = timing.fas_time(13, 0) + rng.randrange(700)
    for port in (4, 5):
        case.write(both - 60 + port, port, 0x004, 0x37)
    case.write(both, 4, 0x001, 0x7)
    case.write(both + 1, 5, 0x001, 0x7)
    case.rst(both + 4, 16)
    case.read(both + 20, 4, 0x001, ('mask', 0x6, 0xFFFFFFFF))
    case.read(both + 21, 5, 0x001, ('mask', 0x6, 0xFFFFFFFF))
    case.read(both + 22, 4, 0x004, ('mask', 0x22, 0xFFFFFFFF))
    case.read(both + 23, 5, 0x004, ('mask', 0x22, 0xFFFFFFFF))
    for port in range(8):
        case.host_table(both + 250, port)

    end = timing.fas_time(18, 0) + 100
    cycle = status_reads(case, end, range(8), step=14)
    counter_reads(case, cycle, range(8))
    return case


CASES = [case_align, case_deskew, case_resize, case_bip_psi_host, case_gcc_bist, case_resets]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases')
    only = sys.argv[2:]
    os.makedirs(out, exist_ok=True)
    for make in CASES:
        if only and make.__name__[5:] not in only:
            continue
        case = make()
        case.build()
        case.write_file(os.path.join(out, case.name + '.hex'), GENERATOR)
        for warning in case.warnings:
            print('note:', warning)
        print('%s: %d cycles' % (case.name, case.cycles))


if __name__ == '__main__':
    main()
