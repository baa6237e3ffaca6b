#!/usr/bin/env python3
# Top-level stimulus generator

import argparse
import copy
import sys
from collections import Counter
from pathlib import Path

import numpy as np

import link_health
import meter_plan
from ulc import chain, reference, traffic
from ulc.crc import crc32
from ulc.ethernet import ethernet_frame, mac_bytes, receive_frame, wire_time_bytes
from ulc.framing import parse_payload
from ulc.link import FRAME_WORD, MARKER_WORD, slot_words
from ulc.timer import SLOT_SAMPLES, SlotTime, dmrs_symbol, next_slot, symbol_count, symbol_end_sample

import sync_grid

PS_PER_US = 1_000_000
SLOT_PS = 500 * PS_PER_US
BYTE_PS = 8_000
SAMPLE_PS = 1e12 / 30.72e6
CYCLE_PS = SAMPLE_PS / 4

# Time from a slot_sync edge to the reader passing sample 0 of that slot: the
# synchronizer and timer start (7 cycles for an edge on the sample grid) plus
# the data origin (260 cycles)
READ_ORIGIN_PS = 267 * CYCLE_PS

# A register write ends at the last rising SCK edge, 2.7 us after CS_N falls
WRITE_PS = 2.7 * PS_PER_US

# A register write takes 3.1 us of the QSPI program, with CS_N high after it
QSPI_WRITE_SLOT_PS = 3.1 * PS_PER_US

# A register read takes 3.9 us of the QSPI program, and control fetches the
# register at the rising SCK edge 1.1 us after CS_N falls
QSPI_READ_SLOT_PS = 3.9 * PS_PER_US
FETCH_PS = 1.1 * PS_PER_US

# A side is declared lost about 10 datapath cycles after its clock stops. The
# model drops whole samples, so a case whose declaration lands one cycle late
# sets declare_cycles to start its outage a cycle earlier.
DECLARE_CYCLES = 10

# Harness settings per case; the scenario files hold the traffic
CASES = {
    'short_a': {'scenario': 'top_short_a', 'build_read': True},
    'three_slots_a': {'scenario': 'top_three_slots_a'},
    'frame_wrap_a': {'scenario': 'frame_wrap_changing_allocations'},
    'link_clock_loss': {'scenario': 'top_recovery_a', 'headers': True,
                        'outage': {'side': 0, 'slot': 1, 'sample': 7680, 'us': 5.0, 'declare_cycles': 11}},
    'link_short_loss': {'scenario': 'top_recovery_a',
                        'outage': {'side': 1, 'slot': 1, 'sample': 6664, 'us': 0.5}},
    'reset_link_l': {'scenario': 'top_recovery_a',
                     'reset': {'domain': 'link_l', 'slot': 1, 'sample': 2280}},
    'reset_link_r': {'scenario': 'top_recovery_a',
                     'reset': {'domain': 'link_r', 'slot': 1, 'sample': 8856}},
    'reset_datapath': {'scenario': 'top_recovery_a', 'overrides': {'messages': {'arrival_us': 10.0}, 'slots': 5},
                       'reset': {'domain': 'datapath', 'slot': 1, 'us': 160.0, 'release_at_edge': True}},
    'reset_solver': {'scenario': 'top_recovery_a',
                     'reset': {'domain': 'solver', 'slot': 1, 'us': 250.0, 'first_cycle': False}},
    'reset_tx': {'scenario': 'top_recovery_a',
                 'reset': {'domain': 'tx', 'slot': 1, 'us': 470.0}},
    'reset_rx0': {'scenario': 'top_recovery_a',
                  'reset': {'domain': 'rx0', 'slot': 2, 'us': 94.0, 'hold_us': 11.0}},
    'reset_rx0_mid_frame': {'scenario': 'top_recovery_a',
                            'reset': {'domain': 'rx0', 'slot': 2, 'us': 106.0, 'cut_fragment': 2}},
    'reset_board': {'scenario': 'top_recovery_a', 'overrides': {'slots': 5},
                    'board_reset': {'slot': 1, 'us': 10.0, 'low_us': 1.0}},
    'reset_board_mid_transfer': {'scenario': 'top_recovery_a', 'overrides': {'slots': 5},
                                 'board_reset': {'slot': 1, 'us': 10.0, 'low_us': 1.0, 'transfer_us': 0.17}},
    'reset_ref_lock': {'scenario': 'top_recovery_a', 'overrides': {'slots': 5},
                       'board_reset': {'slot': 1, 'us': 10.0, 'low_us': 1.0, 'pin': 'ref_stop'}},
    'reset_rx1': {'scenario': 'top_recovery_a',
                  'reset': {'domain': 'rx1', 'slot': 1, 'us': 94.0, 'hold_us': 11.0}},
    'solver_reset_mid_slot': {'scenario': 'top_recovery_a',
                              'reset': {'domain': 'solver', 'slot': 1, 'us': 366.0, 'clear_us': 372.2128}},
    'failover_silent': {'scenario': 'top_recovery_a',
                        'port0': {'loss': 'silent', 'slot': 1, 'us': 150.0}},
    'failover_link_down': {'scenario': 'top_recovery_a',
                           'port0': {'loss': 'down', 'slot': 1, 'us': 150.0}},
    'message_worst_case_schedule': {'scenario': 'top_worst_schedule_a', 'schedule': 'worst'},
    'message_bad_fcs': {'scenario': 'top_bad_fcs_a', 'deadline_drops': 0},
}

# Variant B cases. Slots listed as silent send no frame on either port,
# because every copy of their message is lost.
CASES_B = {
    'short_b': {'scenario': 'top_short_b', 'build_read': True,
                'links': {0: {'wander_ps': 3000, 'wander_period_us': 600.0},
                          1: {'wander_ps': 3000, 'wander_period_us': 800.0}}},
    'three_slots_b': {'scenario': 'top_three_slots_b'},
    'frame_wrap_b': {'scenario': 'frame_wrap_changing_allocations', 'overrides': {'variant': 'B'},
                     'silent_slots': (4,)},
    'link_clock_loss_b': {'scenario': 'top_recovery_b',
                          'outage': {'side': 0, 'slot': 1, 'sample': 2280, 'us': 5.0}},
    'message_bad_fcs_b': {'scenario': 'top_bad_fcs_b', 'silent_slots': (1,)},
    'port_link_down_b': {'scenario': 'top_recovery_b',
                         'port_down': {'slot': 1, 'us': 50.0, 'moved_from_slot': 3}},
    'reset_link_l_b': {'scenario': 'top_recovery_b',
                       'reset': {'domain': 'link_l', 'slot': 1, 'sample': 2280}},
    'reset_link_r_b': {'scenario': 'top_recovery_b',
                       'reset': {'domain': 'link_r', 'slot': 1, 'sample': 8856}},
    'reset_datapath_b': {'scenario': 'top_recovery_b',
                         'overrides': {'messages': {'arrival_us': 10.0}, 'slots': 5}, 'silent_slots': (2,),
                         'reset': {'domain': 'datapath', 'slot': 1, 'us': 160.0, 'release_at_edge': True}},
    'reset_solver_b': {'scenario': 'top_recovery_b',
                       'reset': {'domain': 'solver', 'slot': 1, 'us': 250.0, 'first_cycle': False}},
    'reset_tx_b': {'scenario': 'top_recovery_b',
                   'reset': {'domain': 'tx', 'slot': 1, 'us': 447.5}},
    'reset_rx0_b': {'scenario': 'top_recovery_b',
                    'reset': {'domain': 'rx0', 'slot': 2, 'us': 94.0, 'hold_us': 11.0}},
    'reset_rx1_b': {'scenario': 'top_recovery_b', 'overrides': {'messages': {'arrival_us': 80.0, 'ports': [1]}},
                    'silent_slots': (2,), 'reset': {'domain': 'rx1', 'slot': 1, 'us': 94.0, 'hold_us': 11.0}},
    'reset_board_b': {'scenario': 'top_recovery_b', 'overrides': {'slots': 5}, 'silent_slots': (1, 2),
                      'board_reset': {'slot': 1, 'us': 10.0, 'low_us': 1.0}},
}
CASES.update(CASES_B)

# Cases for the design review's rows on weights, messages and link margins
CASES_REVIEW = {
    'late_weights': {'scenario': 'top_recovery_a', 'hold_done_us': 409.5, 'deadline_drops': 0},
    'message_back_to_back': {'scenario': 'top_largest_message_a', 'back_to_back': True},
    'message_at_boundary': {'scenario': 'top_largest_message_a', 'boundary': {'slot': 1, 'before_us': 3.0}},
    'link_long_loss': {'scenario': 'top_long_loss_a',
                       'outage': {'side': 1, 'slot': 1, 'sample': 2280, 'us': 10_000.0, 'rejoin_slot': 22},
                       'sinr_slots': (0, 1, 11, 22, 23, 24, 25)},
    'link_clock_wander': {'scenario': 'top_short_a',
                          'links': {0: {'wander_ps': 4070, 'wander_period_us': 2000.0},
                                    1: {'wander_ps': 4070, 'wander_period_us': 2000.0}}},
    'link_join_margin': {'scenario': 'top_recovery_a',
                         'links': {0: {'delay_ps': 1_946_276}, 1: {'delay_ps': 1_892_276}},
                         'never_joins': 0,
                         'outage': {'side': 1, 'slot': 1, 'sample': 6664, 'us': 0.5}},
}
CASES.update(CASES_REVIEW)

# Cases for the design review's rows on a datapath reset during a table copy
# and on a step or a glitch of slot_sync
CASES_PLANNED = {
    'reset_datapath_during_copy': {'scenario': 'top_copy_reset_a', 'copy': {'us': 5.0},
                                   'reset': {'domain': 'datapath', 'slot': 3, 'us': 7.3, 'hold_us': 3.0,
                                             'first_cycle': False}},
    'slot_sync_step': {'scenario': 'top_recovery_a', 'overrides': {'messages': {'arrival_us': 10.0}, 'slots': 7},
                       'sync_step': {'slot': 1, 'us': 200.0},
                       'reset': {'domain': 'datapath', 'slot': 4, 'us': 250.0, 'first_cycle': False}},
    'slot_sync_glitch': {'scenario': 'top_recovery_a', 'overrides': {'messages': {'arrival_us': 10.0}, 'slots': 8},
                         'sync_glitch': {'slot': 1, 'us': 200.0}, 'timer_load_us': 100.0,
                         'reset': {'domain': 'datapath', 'slot': 4, 'us': 250.0, 'first_cycle': False}},
}
CASES.update(CASES_PLANNED)

# Cases for the design review's rows on variant B overruns, beams and ports
CASES_PLANNED_B = {
    'b_reorder_overrun': {'scenario': 'top_recovery_b',
                          'stall': {'slot': 2, 'symbol': 2, 'us': 90.0}},
    'b_beam_disagree': {'scenario': 'top_recovery_b',
                        'overrides': {'messages': {'arrival_us': 10.0, 'ports': [0, 1]}},
                        'tag_reset': {'slot': 1, 'release_us': 250.0}},
    'b_port0_link_down': {'scenario': 'top_recovery_b',
                          'overrides': {'slots': 14, 'messages': {'arrival_us': 80.0, 'ports': [0, 1]}},
                          'port0_down': {'slot': 1, 'us': 250.0, 'ms': 5.0}},
}
CASES.update(CASES_PLANNED_B)

# One radio frame and the wrap after it at 100 RBs, with each symbol's worst
# latency and the load of every 1 ms reported
CASES_FRAME = {
    'full_frame_a': {'scenario': 'top_full_frame_a', 'frame_report': True},
    'full_frame_b': {'scenario': 'top_full_frame_b', 'frame_report': True},
}
CASES.update(CASES_FRAME)

# Receive faults put between fragments 1 and 2 of a port's copy of a message:
# frames of 63, 1,518 and 1,519 bytes, a wrong EtherType with and without a
# good FCS, and RX_ER inside a frame, on each port
RX_FAULTS = ([{'step': 1, 'port': port, 'kind': kind} for port in (0, 1) for kind in ('runt', 'longest', 'oversize')]
             + [{'step': 2, 'port': port, 'kind': kind} for port in (0, 1)
                for kind in ('ethertype', 'ethertype_bad_fcs')]
             + [{'step': 3, 'port': port, 'kind': 'rx_er'} for port in (0, 1)])

# Port 0 lost and brought back, with FAILOVER_CTRL written once while it is
# still lost and once in the middle of a slot's frames
PORT0_BACK = {'kind': 'back', 'slot': 1, 'us': 150.0, 'up_us': 50.0, 'ignored_us': 300.0, 'back_us': 470.0}

# Cases for malformed DU messages, receive faults and failover back to port 0
# or from power-on
CASES_FAULTS = {
    'message_faults': {'scenario': 'top_message_faults_a', 'step_counters': True},
    'message_faults_b': {'scenario': 'top_message_faults_a', 'overrides': {'variant': 'B'}, 'step_counters': True},
    'rx_errors': {'scenario': 'top_recovery_a', 'step_counters': True, 'rx_faults': RX_FAULTS},
    'rx_errors_b': {'scenario': 'top_recovery_b', 'step_counters': True, 'rx_faults': RX_FAULTS},
    'failover_back': {'scenario': 'top_recovery_a', 'port0_fault': PORT0_BACK},
    'failover_back_b': {'scenario': 'top_recovery_b', 'port0_fault': PORT0_BACK},
    'failover_power_on': {'scenario': 'top_recovery_a', 'port0_fault': {'kind': 'power_on_down'}},
    'failover_power_on_no_rxc': {'scenario': 'top_recovery_a', 'port0_fault': {'kind': 'power_on_no_clock'}},
    'port0_down_power_on_b': {'scenario': 'top_recovery_b', 'port0_fault': {'kind': 'power_on_down'}},
}
CASES.update(CASES_FAULTS)

# RXC of port 0 stopped across three counter reads of rx0, after faulty frames
# on port 0 have given COUNTER[12] and COUNTER[14] counts of their own
RX0_FAULTS = [{'step': 1, 'port': 0, 'kind': kind} for kind in ('runt', 'oversize', 'ethertype')]
RX0_CLOCK_STOP = {'slot': 2, 'us': 250.0}

CASES_LATE_COPY = {
    'rx0_clock_stop_reads': {'scenario': 'top_recovery_a', 'rx_faults': RX0_FAULTS,
                             'rx0_clock_stop': RX0_CLOCK_STOP},
    'rx0_clock_stop_reads_b': {'scenario': 'top_recovery_b', 'rx_faults': RX0_FAULTS,
                               'rx0_clock_stop': RX0_CLOCK_STOP},
}
CASES.update(CASES_LATE_COPY)

# Lane eyes and frame-lane errors
CASES.update(link_health.CASES)

# Path power and overload
CASES.update(meter_plan.CASES)


def cp_middle(symbol, ext_cp):
    # Middle sample of a symbol's cyclic prefix, 144 or 512 samples long
    start = symbol_end_sample(symbol - 1, ext_cp) if symbol else 0
    return start + (256 if ext_cp else 72)


# The DMRS symbol's FFT output completes 1,472 datapath cycles earlier in
# extended CP, because its last sample comes 1,104 samples earlier and the
# FFT takes 2,944 cycles longer (Specification, Latency budgets). The
# estimator's pass, which starts there, moves by as much.
EXT_PASS_EARLIER_US = (4 * 1104 - (12341 - 9397)) / 122.88


def extended(name, **changes):
    # Copy a normal-CP case into extended CP, replacing or merging its settings
    case = copy.deepcopy(CASES[name])
    case['overrides'] = dict(case.get('overrides', {}), ext_cp=True)
    for key, value in changes.items():
        if isinstance(value, dict) and isinstance(case.get(key), dict):
            value = dict(case[key], **value)
        case[key] = value
    return case


# The same cases in extended CP. A reset or loss placed in a cyclic prefix or
# in the DMRS symbol of the normal layout is moved to the same place in the
# extended one (Specification, Slot and symbol timing).
CASES_EXT = {
    'short_a_ext': extended('short_a'),
    'short_b_ext': extended('short_b'),
    'three_slots_a_ext': extended('three_slots_a'),
    'three_slots_b_ext': extended('three_slots_b'),
    'full_frame_a_ext': extended('full_frame_a'),
    'full_frame_b_ext': extended('full_frame_b'),
    'link_clock_loss_ext': extended('link_clock_loss', outage={'sample': 6656}),
    'link_short_loss_ext': extended('link_short_loss', outage={'sample': cp_middle(2, True)}),
    'link_clock_loss_b_ext': extended('link_clock_loss_b', outage={'sample': cp_middle(1, True)}),
    'reset_link_l_ext': extended('reset_link_l', reset={'sample': cp_middle(1, True)}),
    'reset_link_r_ext': extended('reset_link_r', reset={'sample': cp_middle(4, True)}),
    'reset_datapath_ext': extended('reset_datapath'),
    'reset_solver_ext': extended('reset_solver', reset={'us': 205.0}),
    # Reset tx while symbol 3 is still offered to the framer. By 470 us it is
    # whole in the frame store, which the reset flushes, and symbol 4 is not
    # ready, so the first cycle would see no beat.
    'reset_tx_ext': extended('reset_tx', reset={'us': 441.0}),
    'reset_rx0_ext': extended('reset_rx0'),
    'reset_rx1_ext': extended('reset_rx1'),
    'reset_board_ext': extended('reset_board'),
    'reset_link_l_b_ext': extended('reset_link_l_b', reset={'sample': cp_middle(1, True)}),
    'reset_link_r_b_ext': extended('reset_link_r_b', reset={'sample': cp_middle(4, True)}),
    'reset_datapath_b_ext': extended('reset_datapath_b'),
    'reset_solver_b_ext': extended('reset_solver_b', reset={'us': 205.0}),
    'reset_tx_b_ext': extended('reset_tx_b'),
    'reset_rx0_b_ext': extended('reset_rx0_b'),
    'reset_rx1_b_ext': extended('reset_rx1_b'),
    'reset_board_b_ext': extended('reset_board_b'),
    'solver_reset_mid_slot_ext': extended('solver_reset_mid_slot',
                                          reset={'us': 366.0 - EXT_PASS_EARLIER_US,
                                                 'clear_us': 372.2128 - EXT_PASS_EARLIER_US}),
    'late_weights_ext': extended('late_weights', hold_done_us=420.5),
    'failover_silent_ext': extended('failover_silent'),
    'failover_link_down_ext': extended('failover_link_down'),
    'message_worst_case_schedule_ext': extended('message_worst_case_schedule'),
    'message_bad_fcs_ext': extended('message_bad_fcs'),
    'message_back_to_back_ext': extended('message_back_to_back'),
    'message_at_boundary_ext': extended('message_at_boundary'),
    'message_bad_fcs_b_ext': extended('message_bad_fcs_b'),
}
CASES.update(CASES_EXT)

# Cases for the MDIO master and the transceiver SPI masters, in mid-traffic
CASES_MANAGEMENT = {
    'mdio_phy_setup': {'scenario': 'top_recovery_a', 'mdio': {'slot': 0, 'us': 20.0}},
    'trx_spi_access': {'scenario': 'top_recovery_a', 'spi': {'slot': 0, 'us': 20.0}},
    'trx_spi_reset_link_l': {'scenario': 'top_recovery_a', 'spi': {'slot': 0, 'us': 20.0, 'cut': 0},
                             'reset': {'domain': 'link_l', 'slot': 1, 'sample': 2280}},
    'trx_spi_reset_link_r': {'scenario': 'top_recovery_a', 'spi': {'slot': 0, 'us': 20.0, 'cut': 1},
                             'reset': {'domain': 'link_r', 'slot': 1, 'sample': 8856}},
}
CASES.update(CASES_MANAGEMENT)

# The move back to port 0 in extended CP. The write comes while port 1 sends
# a symbol's frames, as in the normal-CP case.
CASES_FAILBACK = {
    'failover_back_ext': extended('failover_back', port0_fault={'back_us': 410.0}),
}
CASES.update(CASES_FAILBACK)


def reader_step_us(sample):
    # Step time into a slot at which the reader passes about this sample of
    # it. The step is a whole number of 24 samples (0.78125 us), so that the
    # edges keep their phase to the clocks to the picosecond and the
    # transceivers, which skip whole samples, stay in step with the board.
    return round((sample + READ_ORIGIN_PS / SAMPLE_PS) / 24) * 0.78125


# One B case steps in the middle of symbol 2's cyclic prefix at the reader,
# and another 200 us into the slot, inside symbol 2
SYNC_STEP_B_US = reader_step_us(cp_middle(2, False))


def cp_change(name, slot=2, slots=6, **changes):
    # Copy a case and change its CP mode at one scenario slot, with at least
    # three slots after that one
    case = copy.deepcopy(CASES[name])
    overrides = dict(case.get('overrides', {}))
    first_ext = overrides.get('ext_cp', False)
    overrides['slots'] = max(slots, overrides.get('slots', 0))
    overrides['cp_changes'] = [{'slot': slot, 'ext_cp': not first_ext}]
    case['overrides'] = overrides
    case['frame_report'] = True
    case.update(changes)
    return case


# Changes of CP mode in mid-traffic at 100 RBs, and a change at a slot_sync
# step, at a side's rejoin after a link loss and after a slot whose weights
# come at the deadline
CASES_MODE = {
    'cp_change_to_ext_a': cp_change('full_frame_a'),
    'cp_change_to_normal_a': cp_change('full_frame_a_ext'),
    'cp_change_to_ext_b': cp_change('full_frame_b'),
    'cp_change_to_normal_b': cp_change('full_frame_b_ext'),
    'cp_change_sync_step': cp_change('slot_sync_step', slots=8),
    'cp_change_sync_step_b': cp_change('slot_sync_step', slots=8, scenario='top_recovery_b', silent_slots=(2, 5),
                                       sync_step={'slot': 1, 'us': SYNC_STEP_B_US}),
    'cp_change_sync_step_split_b': cp_change('slot_sync_step', slots=8, scenario='top_recovery_b',
                                             silent_slots=(2, 5)),
    'cp_change_link_rejoin': cp_change('link_short_loss'),
    'cp_change_link_rejoin_b': cp_change('link_clock_loss_b_ext'),
    'cp_change_late_weights': cp_change('late_weights', hold_done_us={False: 409.5, True: 420.5}),
    'cp_change_late_weights_to_normal': cp_change('late_weights_ext', hold_done_us={False: 409.5, True: 420.5}),
}
CASES.update(CASES_MODE)


def split_step(sample, **changes):
    # Copy slot_sync_step with its step at a sample of slot 1 at the reader
    case = copy.deepcopy(CASES['slot_sync_step'])
    case['sync_step'] = {'slot': 1, 'us': reader_step_us(sample)}
    case.update(changes)
    return case


# Steps inside a symbol: 450 us into a variant A slot at the reader, after its
# done event, inside symbol 0 of a variant B slot, and inside symbol 3 of an
# extended CP slot of variant B, in its second half
CASES_REALIGN = {
    'sync_step_split_a': split_step(13824),
    'sync_step_split_sym0_b': split_step(1200, scenario='top_recovery_b', silent_slots=(2, 5)),
    'sync_step_split_b_ext': split_step(9500, scenario='top_recovery_b', silent_slots=(5,),
                                        overrides=dict(CASES['slot_sync_step']['overrides'], ext_cp=True)),
}
CASES.update(CASES_REALIGN)


def grid_case(scenario, slots, steps, ext_cp=False, **changes):
    # Steps of slot_sync off the sample grid, messages early in each slot
    overrides = {'messages': {'arrival_us': 10.0}, 'slots': slots}
    if ext_cp:
        overrides['ext_cp'] = True
    case = {'scenario': scenario, 'overrides': overrides, 'grid_steps': steps}
    case.update(changes)
    return case


def phase_steps(ext_cp):
    # One step at each phase to the grid, three slots apart: inside symbol 2
    # in the first half, inside a later symbol in the second half, in the
    # cyclic prefix of symbol 2, and inside the last symbol after variant A's
    # deadline
    samples = (6100, 9150, cp_middle(2, ext_cp), 13825)
    return [{'slot': 1 + 4 * n, 'us': (sample * SAMPLE_PS + READ_ORIGIN_PS) / PS_PER_US, 'phase': phase}
            for n, (sample, phase) in enumerate(zip(samples, (1, 2, -1, 0)))]


# A step to the tie phase, after which the edges move by one cycle from slot
# to slot around it
WOBBLE_STEP = [{'slot': 1, 'us': (9150 * SAMPLE_PS + READ_ORIGIN_PS) / PS_PER_US, 'phase': 2}]
WOBBLE = {'slot': 3, 'cycles': [1, 0, -1, 0]}

# Release 1.1's trial step, 452.2 us into a slot and 1,468.416 samples
# forward, once with the transceivers stepping their markers and once with
# their markers left where they were
TRIAL_STEP = [{'slot': 1, 'us': 452.2}]

CASES_GRID = {
    'sync_phase_a': grid_case('top_recovery_a', 17, phase_steps(False)),
    'sync_phase_a_ext': grid_case('top_recovery_a', 17, phase_steps(True), ext_cp=True),
    'sync_phase_b': grid_case('top_recovery_b', 17, phase_steps(False)),
    'sync_phase_b_ext': grid_case('top_recovery_b', 17, phase_steps(True), ext_cp=True),
    'sync_wobble_a': grid_case('top_recovery_a', 8, WOBBLE_STEP, wobble=WOBBLE),
    'sync_wobble_a_ext': grid_case('top_recovery_a', 8, WOBBLE_STEP, ext_cp=True, wobble=WOBBLE),
    'sync_wobble_b': grid_case('top_recovery_b', 8, WOBBLE_STEP, wobble=WOBBLE),
    'sync_wobble_b_ext': grid_case('top_recovery_b', 8, WOBBLE_STEP, ext_cp=True, wobble=WOBBLE),
    'sync_trial_452_a': grid_case('top_recovery_a', 5, TRIAL_STEP),
    'sync_trial_452_a_ext': grid_case('top_recovery_a', 5, TRIAL_STEP, ext_cp=True),
    'sync_trial_452_b': grid_case('top_recovery_b', 5, TRIAL_STEP),
    'sync_trial_452_b_ext': grid_case('top_recovery_b', 5, TRIAL_STEP, ext_cp=True),
    'sync_trial_452_fixed_a': grid_case('top_recovery_a', 5, TRIAL_STEP, links_follow=False),
    'sync_trial_452_fixed_a_ext': grid_case('top_recovery_a', 5, TRIAL_STEP, ext_cp=True, links_follow=False),
    'sync_trial_452_fixed_b': grid_case('top_recovery_b', 5, TRIAL_STEP, links_follow=False),
    'sync_trial_452_fixed_b_ext': grid_case('top_recovery_b', 5, TRIAL_STEP, ext_cp=True, links_follow=False),
}
CASES.update(CASES_GRID)

# Steps of 1,469.4375 and 1,468.5625 samples, a sixteenth of a sample from
# the tie, which the timer rounds to 1,469 samples and the transceivers the
# other way, so that their markers come one sample early or one sample late
MARKER_EARLY_STEP = [{'slot': 1, 'us': 452.2, 'phase': -1, 'fraction': 0.75}]
MARKER_LATE_STEP = [{'slot': 1, 'us': 452.2, 'phase': 2}]


def wobble_step(phase):
    # The step of the wobble cases, to another phase
    return [dict(WOBBLE_STEP[0], phase=phase)]


# Edges two cycles either side of the kept phase, the widest that is on time
WOBBLE_WIDE = {'slot': 3, 'cycles': [2, 0, -2, 0]}

CASES_MARKER = {
    'sync_marker_early_a': grid_case('top_recovery_a', 5, MARKER_EARLY_STEP, link_rounding='up'),
    'sync_marker_late_a': grid_case('top_recovery_a', 5, MARKER_LATE_STEP, link_rounding='down'),
    'sync_marker_early_b': grid_case('top_recovery_b', 5, MARKER_EARLY_STEP, link_rounding='up'),
    'sync_marker_late_b': grid_case('top_recovery_b', 5, MARKER_LATE_STEP, link_rounding='down'),
    'sync_wobble_minus_one_a': grid_case('top_recovery_a', 8, wobble_step(-1), wobble=WOBBLE_WIDE),
    'sync_wobble_minus_one_b_ext': grid_case('top_recovery_b', 8, wobble_step(-1), ext_cp=True, wobble=WOBBLE_WIDE),
    'sync_wobble_zero_a_ext': grid_case('top_recovery_a', 8, wobble_step(0), ext_cp=True, wobble=WOBBLE_WIDE),
    'sync_wobble_zero_b': grid_case('top_recovery_b', 8, wobble_step(0), wobble=WOBBLE_WIDE),
}
CASES.update(CASES_MARKER)

# SOFT_RESET bits
DOMAIN_BITS = {'link_l': 0, 'link_r': 1, 'datapath': 2, 'solver': 3, 'tx': 4, 'rx0': 5, 'rx1': 6}

# Bench watch of each domain's first cycle after its reset, and whether the
# transfer offered in it is taken. A link domain leaves reset in state 2.
FIRST_CYCLE = {
    'link_l': ('side[0].link.core.first_cycle', '0'),
    'link_r': ('side[1].link.core.first_cycle', '0'),
    'datapath': ('datapath_first_cycle', 'either'),
    'solver': ('u_variant.solver_first_cycle', '0'),
    'tx': ('u_fronthaul_0.tx_first_cycle', '0'),
    'rx0': ('u_fronthaul_0.rx_first_cycle', '0'),
    'rx1': ('u_fronthaul_1.rx_first_cycle', '0'),
    'control': ('qspi.first_cycle', '0'),
}

# Board and transceiver timing shared by every case
TIMING = {
    'rst_release_ps': 1 * PS_PER_US,
    'qspi_start_ps': 4 * PS_PER_US,
    'first_sync_ps': 150 * PS_PER_US,
    'warmup_slots': 1,
    'tail_slots': 2,
    'keepalive_us': 400.0,
    'startup_keepalive_us': 100.0,
}

# Assumed transceiver figures: clock offset, wander, delay behind slot_sync,
# lane skew in bits (frame lane last) and the SPI training register
LINKS = [
    {'ppm': 0.4, 'wander_ps': 1500, 'wander_period_us': 700.0, 'delay_ps': 30_000,
     'skew_bits': [0, 1, 2, 3, 1, 0, 2, 1, 0]},
    {'ppm': -0.3, 'wander_ps': 1200, 'wander_period_us': 900.0, 'delay_ps': 55_000,
     'skew_bits': [2, 0, 1, 3, 3, 1, 0, 2, 1]},
]
TRAIN_ON = 0x000A01
TRAIN_OFF = 0x000A00


# Both transceivers mark another sample than the first of each slot and send
# it where the other cases send sample 0. Both offsets move by as many
# samples, so the data keep their place at the data origin and the join fill
# moves by 4 words a sample. A side's lead_words sends it that many words
# earlier still.
def limit_case(step, rounding, marked, lead_words):
    case = grid_case('top_recovery_a', 5, step, link_rounding=rounding)
    case['marked_sample'] = marked
    case['lead_words'] = lead_words
    case['links'] = {side: {'delay_ps': link['delay_ps'] - marked * SAMPLE_PS - words * CYCLE_PS}
                     for side, (link, words) in enumerate(zip(LINKS, lead_words))}
    return case


# Markers one sample off with a side's join fill at a limit of the rule that
# keeps it joinable (Specification, Link FIFO and reader): link R at 21 words
# with a late marker, link L at 491 words with an early one. The limit cases
# reach it with LINK_x_OFFSET at 8 and 125, which puts each join off the
# first sample of its slot, and the latency cases with the offsets at 64 and
# the transceivers' marked samples 1.8 us later or 2.0 us earlier.
CASES_MARKER_LIMIT = {
    'sync_marker_limit_late_a': limit_case(MARKER_LATE_STEP, 'down', -56, (0, 1)),
    'sync_marker_limit_early_a': limit_case(MARKER_EARLY_STEP, 'up', 61, (0, 0)),
    'sync_marker_latency_late_a': limit_case(MARKER_LATE_STEP, 'down', 0, (-224, -223)),
    'sync_marker_latency_early_a': limit_case(MARKER_EARLY_STEP, 'up', 0, (244, 244)),
}
CASES.update(CASES_MARKER_LIMIT)


def limit_offset(case):
    # LINK_x_OFFSET that puts the marked sample at its place
    return 64 + case.get('marked_sample', 0)


def join_fills(case):
    # Fill of each side's link FIFO at its first join
    lead = case.get('lead_words', (0, 0))
    return [JOIN_LEVEL_WORDS[side] + 4 * (limit_offset(case) - 64) + lead[side] for side in range(2)]


def offset_writes(name, case):
    # Write and read back both offsets before the links are released
    if 'marked_sample' not in case:
        return []
    offset = limit_offset(case)
    print(f'gen {name}: both transceivers mark sample {case["marked_sample"]} of each slot, LINK_x_OFFSET '
          f'{offset}, join fills of {" and ".join(str(fill) for fill in join_fills(case))} words', flush=True)
    return [line for base in (0x080, 0x0A0)
            for line in (f'write 0x{base:03X} 0x{offset:08X}', f'read 0x{base:03X} 0x{offset:08X} 0x000003FF')]


def rejoin_place(case, slot):
    # Scenario slot and sample of a join at the marker of a slot
    marked = case.get('marked_sample', 0)
    if marked < 0:
        return {'rejoin_slot': slot - 1, 'rejoin_sample': SLOT_SAMPLES + marked}
    return {'rejoin_slot': slot, 'rejoin_sample': marked}


def marked_words(case, words):
    # Move the marker of every slot to the marked sample
    marked = case.get('marked_sample', 0)
    if not marked:
        return words
    frame = words.reshape(-1, words.shape[-1])[:, -1]
    frame[frame == MARKER_WORD] = FRAME_WORD
    places = np.arange(len(words) + 1) * SLOT_SAMPLES + marked
    frame[places[(places >= 0) & (places < len(frame))]] = MARKER_WORD
    return words


# Settings written in mid-slot and joins off a slot's first sample. The join
# cases write LINK_L_OFFSET and then reset link L in the cyclic prefix of
# symbol 1 of slot 1, so that the side rejoins at the next marker off the
# first sample of its slot. The gain and smoothing cases write the setting
# part way through the slot before the one that must take it.
GAINS_FIRST = [0x1000 + 0xC00 * g for g in range(8)]
GAINS_SECOND = [0x7000 - 0x900 * g for g in range(8)]


def join_offset_case(scenario, offset):
    return {'scenario': scenario, 'reset': {'domain': 'link_l', 'slot': 1, 'sample': 2280},
            'join_offset': {'side': 0, 'offset': offset}}


def gain_case(scenario):
    changes = [{'slot': 2, 'gains': GAINS_FIRST}, {'slot': 4, 'gains': GAINS_SECOND}]
    return {'scenario': scenario, 'overrides': {'slots': 6, 'gain_changes': changes},
            'setting_writes': {2: 20.0, 4: 200.0}}


CASES_MID_SLOT = {
    'join_in_last_symbol_a': join_offset_case('top_recovery_a', 31),
    'join_in_last_symbol_b': join_offset_case('top_recovery_b', 31),
    'join_in_first_cp_a': join_offset_case('top_recovery_a', 90),
    'join_in_first_cp_b': join_offset_case('top_recovery_b', 90),
    'path_gain_change_a': gain_case('top_recovery_a'),
    'path_gain_change_b': gain_case('top_recovery_b'),
    'smoothing_change_a': {'scenario': 'top_recovery_a',
                           'overrides': {'slots': 5, 'smoothing_changes': [{'slot': 3, 'smoothing_shift': 1}]},
                           'setting_writes': {3: 370.0}},
}
CASES.update(CASES_MID_SLOT)


def join_offset(name, case, scenario, events, extra_reads, settings):
    # Write the side's offset before its soft reset, so that it rejoins at the
    # next marker with that offset (Interface, Registers). A side whose offset
    # is 64 + k delivers its samples k samples after the data origin
    # (Specification, Link FIFO and reader), so it joins k samples off the
    # first sample of the slot, in the slot before for a negative k.
    join = case.get('join_offset')
    if not join:
        return
    side, offset = join['side'], join['offset']
    k = offset - 64
    event = next(event for event in reversed(scenario.link_events) if event['side'] == side)
    index = event['drop_slot']
    if k < 0:
        event.update(rejoin_slot=index, rejoin_sample=SLOT_SAMPLES + k, offset=offset)
    else:
        event.update(rejoin_slot=index + 1, rejoin_sample=k, offset=offset)
    base = 0x080 + 0x20 * side
    insert_events(events, settings['reset_ps'] - 20 * PS_PER_US,
                  [f'write 0x{base:03X} 0x{offset:08X}', f'read 0x{base:03X} 0x{offset:08X} 0x000003FF'])
    extra_reads += [(base, offset, 0x3FF), (base + 4, JOINED_STATUS, 0xFFFFFFFF)]

    # Name the symbols whose frames must carry the lost bit for the join alone
    ext_cp = slot_mode(scenario, event['rejoin_slot'])
    sample = event['rejoin_sample']
    symbol = next(j for j in range(symbol_count(ext_cp)) if symbol_end_sample(j, ext_cp) > sample)
    skip = sample < symbol_end_sample(dmrs_symbol(ext_cp), ext_cp) and scenario.variant == 'A'
    fill = JOIN_LEVEL_WORDS[side] + 4 * k
    print(f'gen {name}: LINK_{"LR"[side]}_OFFSET {offset}, link {"LR"[side]} rejoins at sample {sample} of slot '
          f'{event["rejoin_slot"]}, in symbol {symbol}, with a join fill of about {fill} words, lost bit on symbol '
          f'{symbol}{", covariance skipped in that slot" if skip else ""}', flush=True)


# The eight gain writes take 24.8 us and must all end within this time of
# their start. The SMOOTHING write must end while the solver takes the
# slot's covariance records, about 365 to 385 us into the slot.
GAIN_WRITES_US = 50.0
SMOOTHING_WINDOW_US = (368.0, 378.0)


def setting_writes(name, case, scenario, events, slot_ps, first_scenario, settings):
    # Write PATH_GAIN or SMOOTHING part way through the slot before each
    # change and read it back. The slot of the write keeps the old value,
    # because the setting takes effect at the first boundary of its domain at
    # least 2 us after the write (Interface, Registers).
    windows = []
    for index, us in sorted(case.get('setting_writes', {}).items()):
        start = slot_ps[first_scenario + index - 1]
        at = start + us * PS_PER_US
        lines, reads = [], []
        if scenario.gains[index] != scenario.gains[index - 1]:
            for g, gain in enumerate(scenario.gains[index]):
                lines.append(f'write 0x{0x40 + 4 * g:03X} 0x{gain:08X}')
                reads.append(f'read 0x{0x40 + 4 * g:03X} 0x{gain:08X} 0x0000FFFF')
                windows.append((0x40 + 4 * g, at, at + GAIN_WRITES_US * PS_PER_US))
        if scenario.smoothing[index] != scenario.smoothing[index - 1]:
            shift = scenario.smoothing[index]
            lines.append(f'write 0x030 0x{shift:08X}')
            reads.append(f'read 0x030 0x{shift:08X} 0x00000007')
            first, last = (start + edge * PS_PER_US for edge in SMOOTHING_WINDOW_US)
            if not first <= at + WRITE_PS <= last:
                sys.exit(f'gen {name}: the SMOOTHING write at {us} us ends outside {SMOOTHING_WINDOW_US} us')
            windows.append((0x030, first, last))
        if not lines:
            sys.exit(f'gen {name}: no setting changes at scenario slot {index}')
        if max(to for _, _, to in windows) > slot_ps[first_scenario + index] - 3 * PS_PER_US:
            sys.exit(f'gen {name}: the writes for slot {index} may end within 3 us of its start')
        insert_events(events, at, lines + reads)
        print(f'gen {name}: {len(lines)} setting writes from {us} us into scenario slot {index - 1}, '
              f'taken from slot {index}', flush=True)
    if windows:
        settings['timed_writes'] = ','.join(f'0x{address:03X}:{int(first)}:{int(last)}'
                                            for address, first, last in windows)


# DELAYF eye windows. The default window has no good tap, so a lane whose
# instance path does not match never aligns and the run fails.
EYE_DEFAULT = '200:200'
LANE_PATH = 'TOP.tb_top.dut.{receiver}.side[{side}].link.capture.lane[{lane}].delay'
RECEIVER = 'u_link'


def eye_windows():
    windows = []
    for side in range(2):
        for lane in range(9):
            first = 12 + 9 * ((5 * lane + 3 * side) % 9)
            width = 20 + 6 * ((lane + 2 * side) % 5)
            path = LANE_PATH.format(receiver=RECEIVER, side=side, lane=lane)
            windows.append(f'+eye_{path}={first}:{first + width - 1}')
    return windows

# PHY receive clocks against 125 MHz
PHY_PPM = [30.0, -40.0]

# Per-unit latency budgets in datapath cycles (Specification, Latency budgets)
LATENCY_BUDGETS = {'budget_combiner_cycles': 17, 'budget_buffer_cycles': 21, 'budget_framer_cycles': 1340}

# Symbol latency and port load limits of the Specification, and the failover
# limit of one subframe
LIMITS = {'latency_limit_us': 400.0, 'load_limit_percent': 65.0, 'failover_limit_us': 1000.0}


def slot_mode(scenario, index):
    # CP mode of a scenario slot; the timer slots around the scenario keep the nearest one
    return scenario.modes[min(max(index, 0), len(scenario.modes) - 1)]


def previous_slot(time, count=1):
    absolute = (time.absolute - count) % (1024 * 20)
    return SlotTime(absolute // 20, absolute % 20, 0, 0)


# PHY addresses of ports 0 and 1 on the shared MDIO line
MDIO_PHYS = (1, 2)

# PHY setup of Hand-off (PHY setup) in its order: RGMII-ID delays, fast
# link-down, in-band status, 1000 Mb/s full duplex as the only ability
# (registers 4 and 9) and the restart of autonegotiation (register 0).
# Registers 20 to 22 are the Hand-off's assumed vendor registers, which the
# PHY model holds.
PHY_SETUP = [(20, 0x0003), (21, 0x0001), (22, 0x0001), (4, 0x0001), (9, 0x0200), (0, 0x1340)]
PHY_SELF_CLEARING = {0: 0x8200}

# Values that each PHY must hold after the set-up, as the Hand-off's table
# gives them, each as register, value and the bits that it sets
PHY_SETUP_STATE = [(0, 0x1140, 0x3F40), (4, 0x0001, 0x0DFF), (9, 0x0200, 0x0300),
                   (20, 0x0003, 0x0003), (21, 0x0001, 0x0001), (22, 0x0001, 0x0001)]

# A transaction takes 64 MDC cycles (33.3 us), and a poll gives up after 50 us
MDIO_LIMIT_US = 50.0


def mdio_command(read, phy, register, data=0):
    return int(read) << 31 | phy << 24 | register << 16 | data


def mdio_transaction(read, phy, register, data, expected):
    # Start one transaction, wait for busy to fall and check read data
    command = mdio_command(read, phy, register, 0 if read else data)
    expected.append(f'{"read" if read else "write"} {phy} {register} 0x{data:04X}')
    lines = ['write 0x150 0x%08X' % command, f'poll 0x154 0x00000000 0x80000000 {MDIO_LIMIT_US}']
    if read:
        lines.append(f'read 0x154 0x{data:08X} 0x8000FFFF')
    return lines


def mdio_program(expected):
    lines = []

    # Set up both PHYs, then read every setting back
    for phy in MDIO_PHYS:
        for register, value in PHY_SETUP:
            lines += mdio_transaction(False, phy, register, value, expected)
        for register, value in PHY_SETUP:
            stored = value & ~PHY_SELF_CLEARING.get(register, 0)
            lines += mdio_transaction(True, phy, register, stored, expected)

    # Write MDIO_CMD while a read runs. The write is ignored, so MDIO_CMD
    # keeps the read, no frame carries the write, and register 4 of port 0's
    # PHY keeps its value (Interface, Concurrent requests).
    phy = MDIO_PHYS[0]
    advertised = dict(PHY_SETUP)[4]
    running = mdio_command(True, phy, 4)
    lines += ['write 0x160 0x00002000', 'read 0x160 0x00000000 0x00002000',
              f'write 0x150 0x{running:08X}', 'read 0x154 0x80000000 0x80000000',
              f'write 0x150 0x{mdio_command(False, phy, 4, 0x01E1):08X}', 'read 0x154 0x80000000 0x80000000',
              f'read 0x150 0x{running:08X} 0x9F1FFFFF', 'read 0x160 0x00000000 0x00002000',
              f'poll 0x154 0x00000000 0x80000000 {MDIO_LIMIT_US}', f'read 0x154 0x{advertised:08X} 0x8000FFFF',
              'read 0x160 0x00002000 0x00002000', 'write 0x160 0x00002000', 'read 0x160 0x00000000 0x00002000']
    expected.append(f'read {phy} 4 0x{advertised:04X}')
    lines += mdio_transaction(True, phy, 4, advertised, expected)
    return lines


# Transceiver SPI at 24 bits and divider 15 (SCLK 1.92 MHz), so that a
# transaction lasts 12.5 us and the registers can be read while it runs. A
# transaction holds a read flag (bit 23), an address (bits 22:8) and data.
SPI_CONFIG = 0x0F18
SPI_BASES = (0x080, 0x0A0)
SPI_TEST_REGISTERS = ((0x21, 0x55), (0x33, 0xC3))
SPI_LIMIT_US = 30.0
TRAIN_WORDS = [('write', 0x0A, TRAIN_ON & 0xFF), ('write', 0x0A, TRAIN_OFF & 0xFF)]


def spi_reads_back(sides, expected):
    # Read the test register of each side back into LINK_x_SPI_DATA
    lines = []
    for side in sides:
        base = SPI_BASES[side]
        address, value = SPI_TEST_REGISTERS[side]
        lines += [f'write 0x{base + 0x14:03X} 0x{0x800000 | address << 8:08X}', f'write 0x{base + 0x18:03X} 0x00000001']
        expected[side].append(('read', address, value))
    for side in sides:
        base = SPI_BASES[side]
        lines += [f'poll 0x{base + 0x18:03X} 0x00000000 0x00000001 {SPI_LIMIT_US}',
                  f'read 0x{base + 0x14:03X} 0x{SPI_TEST_REGISTERS[side][1]:08X} 0xFFFFFFFF']
    return lines


def spi_program(case, expected):
    # Write the test register of each side, side R started while side L runs
    sides = (0, 1) if 'cut' not in case['spi'] else (case['spi']['cut'],)
    irq = sum(0x800 << side for side in sides)
    lines = [f'write 0x{SPI_BASES[side] + 0x08:03X} 0x{SPI_CONFIG:08X}' for side in sides]
    lines += [f'write 0x160 0x{irq:08X}', f'read 0x160 0x00000000 0x{irq:08X}']
    for side in sides:
        base = SPI_BASES[side]
        address, value = SPI_TEST_REGISTERS[side]
        lines += [f'write 0x{base + 0x14:03X} 0x{address << 8 | value:08X}', f'write 0x{base + 0x18:03X} 0x00000001']
        expected[side].append(('write', address, value))

    # Write LINK_x_SPI_DATA of the last side while its transaction runs,
    # which is ignored (Interface, Registers)
    base = SPI_BASES[sides[-1]]
    address, value = SPI_TEST_REGISTERS[sides[-1]]
    lines += [f'read 0x{base + 0x18:03X} 0x00000001 0x00000001', f'write 0x{base + 0x14:03X} 0x0000DEAD',
              f'read 0x{base + 0x14:03X} 0x{address << 8 | value:08X} 0xFFFFFFFF']

    # Take the bits from MISO, all low in a write, and the end events
    for side in sides:
        base = SPI_BASES[side]
        lines += [f'poll 0x{base + 0x18:03X} 0x00000000 0x00000001 {SPI_LIMIT_US}',
                  f'read 0x{base + 0x14:03X} 0x00000000 0xFFFFFFFF']
    lines += [f'read 0x160 0x{irq:08X} 0x{irq:08X}', f'write 0x160 0x{irq:08X}',
              f'read 0x160 0x00000000 0x{irq:08X}']
    if 'cut' not in case['spi']:
        lines += spi_reads_back(sides, expected)
    return lines


def spi_cut_program(case, at, expected):
    # Start a read of the test register so that the side's soft reset, whose
    # write starts at at, lands in its middle. The transaction runs on in
    # the control domain and ends with its data, and the side's training
    # transactions of the rejoin follow it (Interface, Concurrent requests).
    side = case['spi']['cut']
    base = SPI_BASES[side]
    address, value = SPI_TEST_REGISTERS[side]
    start = [f'write 0x{base + 0x14:03X} 0x{0x800000 | address << 8:08X}', f'write 0x{base + 0x18:03X} 0x00000001']
    expected[side].extend([('read', address, value)] + TRAIN_WORDS)
    after = [f'poll 0x{base + 0x18:03X} 0x00000000 0x00000001 {SPI_LIMIT_US}',
             f'read 0x{base + 0x14:03X} 0x{value:08X} 0xFFFFFFFF', f'read 0x160 0x{0x800 << side:08X} 0x{0x800 << side:08X}']
    return at - 2 * QSPI_WRITE_SLOT_PS - 0.2 * PS_PER_US, start, after


def mac_words(address):
    raw = mac_bytes(address)
    return int.from_bytes(raw[0:2], 'big'), int.from_bytes(raw[2:6], 'big')


def keepalive_frame(config):
    # A good frame of fragment type 2, which control drops and counts
    payload = bytes([0x02, 0x01, 0, 0, 0, 1, 0, 0]) + bytes(38)
    return ethernet_frame(config['unit_mac'], config['du_mac'], config['ethertype'], payload)


# Message counters and the model's names for them
MESSAGE_COUNTERS = [
    (0x214, 'accepted'), (0x218, 'early'), (0x21C, 'late'), (0x220, 'duplicate'),
    (0x224, 'malformed'), (0x228, 'dropped_fragments'), (0x22C, 'other_type'),
    (0x230, 'fcs_errors_port0'), (0x234, 'fcs_errors_port1'),
    (0x238, 'ethertype_errors_port0'), (0x23C, 'ethertype_errors_port1'),
]


# A CP_MODE write takes effect at the first slot start at least 2 us after it
# ends (Interface, Registers). It is started this long before the boundary of
# the slot that must take the new mode, or half way into a slot that a
# slot_sync step cuts shorter.
CP_WRITE_LEAD_US = 150.0


def cp_mode_writes(name, scenario, events, slot_ps, first_scenario):
    # Write CP_MODE in the slot before each change and read it back
    for index in range(1, len(scenario.modes)):
        ext_cp = scenario.modes[index]
        if ext_cp == scenario.modes[index - 1]:
            continue
        boundary = slot_ps[first_scenario + index]
        lead = min(CP_WRITE_LEAD_US * PS_PER_US, (boundary - slot_ps[first_scenario + index - 1]) / 2)
        if lead < WRITE_PS + 2 * PS_PER_US:
            sys.exit(f'gen {name}: the slot before the change to slot {index} is too short for the CP_MODE write')
        at = boundary - lead
        insert_events(events, at, [f'write 0x028 0x{int(ext_cp):08X}', f'read 0x028 0x{int(ext_cp):08X} 0x00000001'])
        print(f'gen {name}: CP_MODE set to {"extended" if ext_cp else "normal"} at {at / PS_PER_US:.3f} us, '
              f'{lead / PS_PER_US:.1f} us before scenario slot {index}', flush=True)


def register_program(scenario, timer_start, check_ps, joined=(True, True), ext_cp=None, early=(),
                     reset_value=0x300):
    config = scenario.config
    ext_cp = config['ext_cp'] if ext_cp is None else ext_cp
    lines = [f'read 0x000 0x554C000{scenario.variant} 0xFFFF00FF', 'read 0x004 0x00000104 0xFFFFFFFF']
    lines += list(early)

    # Set the MAC addresses and EtherType of both ports
    unit_high, unit_low = mac_words(config['unit_mac'])
    du_high, du_low = mac_words(config['du_mac'])
    for base in (0x100, 0x120):
        lines += [f'write 0x{base:03X} 0x{unit_high:08X}',
                  f'write 0x{base + 4:03X} 0x{unit_low:08X}',
                  f'write 0x{base + 8:03X} 0x{du_high:08X}',
                  f'write 0x{base + 12:03X} 0x{du_low:08X}',
                  f'write 0x{base + 16:03X} 0x{config["ethertype"]:08X}',
                  f'write 0x{base + 24:03X} 0x00000000']

    # Set gains, smoothing and CP mode
    for g, gain in enumerate(config['gains']):
        lines.append(f'write 0x{0x40 + 4 * g:03X} 0x{gain:08X}')
    lines += [f'write 0x030 0x{config["smoothing_shift"]:08X}',
              f'write 0x028 0x{int(ext_cp):08X}']

    # Set the training transactions and release both transceivers
    for base in (0x080, 0x0A0):
        lines += [f'write 0x{base + 0x0C:03X} 0x{TRAIN_ON:08X}',
                  f'write 0x{base + 0x10:03X} 0x{TRAIN_OFF:08X}',
                  f'write 0x{base + 0x1C:03X} 0x00000000']

    # Load the timer and release the datapath
    load = (timer_start.frame << 16) | timer_start.slot
    lines += [f'write 0x020 0x{load:08X}',
              f'read 0x020 0x{load:08X} 0x03FF001F',
              'write 0x010 0x00000000',
              f'read 0x014 0x{reset_value:08X} 0x0000037C']

    # Check both sides joined before the first scenario slot
    lines.append(f'at {check_ps}')
    for base, up in zip((0x084, 0x0A4), joined):
        value, mask = (0x04, 0x07) if up else (0x20, 0x24)
        lines.append(f'read 0x{base:03X} 0x{value:08X} 0x{mask:08X}')
    lines.append('read 0x024 0x80000000 0x80000000')
    return lines


def choices(value, spread=0):
    # A register value, or the values from it to spread above it
    return '|'.join(f'0x{value + n:08X}' for n in range(spread + 1))


def counter_program(counters, count_ps, links=(0, 1, 0, 1, 0), extra=(), spread=None):
    # Read the message counters once the last message is in, and the link counters
    spread = spread or {}
    lines = [f'at {count_ps}']
    for address, name in MESSAGE_COUNTERS:
        lines.append(f'read 0x{address:03X} {choices(counters.get(name, 0), spread.get(name, 0))} 0xFFFFFFFF')
    for i, value in enumerate(links):
        lines.append(f'read 0x{0x200 + 4 * i:03X} 0x{value:08X} 0xFFFFFFFF')
    lines += [f'read 0x{address:03X} 0x{value:08X} 0x{mask:08X}' for address, value, mask in extra]
    return lines


def run_model(scenario, case):
    if scenario.variant == 'B':
        return run_model_b(scenario, case)

    # Run the chain with the solver and datapath events of the case
    cleared = case.get('covariance_reset')
    dropped = case.get('dropped_slots', ())
    skipped = case.get('skipped_slots', ())
    original = chain.run_slot_a

    def run_slot(record, natural, tables, refs, covariance, dmrs, nsym):
        index = record['index']
        if index == cleared:
            covariance.reset()
        if index in skipped:
            record.update(outputs={}, skipped=True)
            return
        original(record, natural, tables, refs, covariance, dmrs, nsym)
        if index in dropped:
            record['outputs'] = {}

    chain.run_slot_a = run_slot
    try:
        return chain.run_variant_a(scenario)
    finally:
        chain.run_slot_a = original


def run_model_b(scenario, case):
    # Run the variant B chain, leaving out a slot that a datapath reset cuts
    skipped = case.get('skipped_slots', ())
    original = chain.run_slot_b

    def run_slot(record, natural, tables, nsym):
        if record['index'] in skipped:
            record.update(outputs={}, beams={}, skipped=True)
            return
        original(record, natural, tables, nsym)

    chain.run_slot_b = run_slot
    try:
        return chain.run_variant_b(scenario)
    finally:
        chain.run_slot_b = original


# Variant B timing from Specification (Latency): 2.34 us to the FFT, 76.5 us
# of FFT (100.4 us in extended CP) and 10.6 us to assemble the first half
# band, then 11.4 us per frame
FFT_US = {False: 76.5, True: 100.4}
FRAME_US = 11.4


def cp_samples(symbol, ext_cp):
    return 512 if ext_cp else (160 if symbol == 0 else 144)


def b_first_frame_us(scenario, index, symbol):
    # The FFT's last beats of a symbol wait for the cyclic prefixes of the two
    # symbols after it (Specification, Solver budget), 9,397 cycles
    # with two prefixes of 144 samples
    prefixes = 0
    for _ in range(2):
        symbol += 1
        if symbol == symbol_count(slot_mode(scenario, index)):
            index, symbol = index + 1, 0
        prefixes += cp_samples(symbol, slot_mode(scenario, index))
    fft_us = (9397 + 4 * (prefixes - 288)) * CYCLE_PS / PS_PER_US
    return 2.34 + fft_us + 10.6
LATENCY_LIMIT_US = LIMITS['latency_limit_us']
LOAD_LIMIT = LIMITS['load_limit_percent'] / 100


def busiest_load(spans, window=1000.0):
    # Largest share of any window that the spans cover, in the same unit
    worst = 0.0
    for start in [a for a, _ in spans] + [b - window for _, b in spans]:
        busy = sum(max(0.0, min(b, start + window) - max(a, start)) for a, b in spans)
        worst = max(worst, busy / window)
    return worst


def check_variant_b(name, scenario, case, result, slot_us, index_of, settings):
    # Check the model's frames against the allocations before any simulation
    first_scenario = TIMING['warmup_slots'] + 1
    silent = set(case.get('silent_slots', ())) | set(case.get('skipped_slots', ()))
    problems = []
    want = 0
    for index, allocations in enumerate(scenario.allocations):
        halves = {rb // 50 for first, count, _, _ in allocations for rb in range(first, first + count)}
        if index not in silent:
            want += symbol_count(scenario.modes[index]) * 2 * len(halves)
    keys = []
    for port in range(2):
        fields = [parse_payload(frame[14:-4]) for frame in result.ports[port]]
        if len(fields) != want:
            problems.append(f'port {port} has {len(fields)} frames, the allocations give {want}')
        if any(not item['variant_b'] for item in fields):
            problems.append(f'port {port} has a frame without the variant B bit')
        keys.append([(item['frame'], item['slot'], item['sym'], item['half'], item['stream'])
                     for item in fields])
    if keys[0] != keys[1]:
        problems.append('the two ports carry different symbols or half bands')

    # Every symbol of a slot that sends, DMRS included, in order
    by_slot = {}
    for frame, slot, sym, half, stream in keys[0]:
        by_slot.setdefault((frame, slot), []).append(sym)
    for slot, symbols in by_slot.items():
        nsym = symbol_count(slot_mode(scenario, index_of[slot] - first_scenario))
        if sorted(set(symbols)) != list(range(nsym)) or symbols != sorted(symbols):
            problems.append(f'slot {slot} sends symbols {sorted(set(symbols))}')

    # Predict each symbol's frames on the wire and their latency and load
    spans = []
    worst_latency = 0.0
    free = 0.0
    for (frame, slot), symbols in by_slot.items():
        k = index_of[(frame, slot)]
        ext_cp = slot_mode(scenario, k - first_scenario)
        for sym in sorted(set(symbols) - case.get('unsent', {}).get(k - first_scenario, set())):
            last = slot_us[k] + symbol_end_sample(sym, ext_cp) / 30.72
            start = max(last + b_first_frame_us(scenario, k - first_scenario, sym), free)
            free = start + symbols.count(sym) * FRAME_US
            spans.append((start, free))
            worst_latency = max(worst_latency, free - last)
    load = busiest_load(spans)
    print(f'gen {name}: model gives {len(keys[0])} and {len(keys[1])} frames against {want} from the '
          f'allocations, {len(by_slot)} slots sending', flush=True)
    print(f'gen {name}: predicted worst latency {worst_latency:.1f} us against {LATENCY_LIMIT_US:.0f} us, '
          f'busiest 1 ms load {100 * load:.1f} % against {100 * LOAD_LIMIT:.0f} %', flush=True)

    # Leave the predicted figures to the harness, so that the RTL's own are measured as well
    settings['predicted_latency_us'] = f'{worst_latency:.1f}'
    settings['predicted_load_percent'] = f'{100 * load:.1f}'
    return problems


def reader_time(slot_start, sample):
    # Time at which the link reader passes a sample of the slot
    return slot_start + READ_ORIGIN_PS + sample * SAMPLE_PS


# Symbol 0 has left by the deadline (410 us, or 421 us in extended CP) plus
# 10.9 us of assembly and 45.6 us on the wire when the weights come at the
# deadline (Specification, Latency)
SYMBOL0_LEFT_US = {False: 466.5, True: 477.5}

# Control takes one byte of a committed fragment per control cycle. On the
# RTL it completes a message the last fragment's payload plus about 16 cycles
# after that frame has left the wire.
CONTROL_BYTE_PS = 1e6 / 61.44
CONTROL_LAG_BYTES = 16
ACCEPT_WINDOW_US = 10.0


def review_schedule(name, case, scenario, deliveries, settings, slot_ps, first_scenario):
    # Hold the solver's done event in every slot until just before the deadline
    if 'hold_done_us' in case:
        hold_us = case['hold_done_us']
        if not isinstance(hold_us, dict):
            hold_us = {False: hold_us, True: hold_us}
        modes = [slot_mode(scenario, k - first_scenario) for k in range(len(slot_ps))]
        settings['hold_done'] = ','.join(f'{int(start)}:{int(start + hold_us[mode] * PS_PER_US)}'
                                         for start, mode in zip(slot_ps, modes))
        settings['symbol0_limit_us'] = SYMBOL0_LEFT_US[modes[0]]
        if len(set(modes)) > 1:
            settings['symbol0_limit_slots'] = ','.join(f'{k}:{SYMBOL0_LEFT_US[mode]}' for k, mode in enumerate(modes))
        held = ' and '.join(f'{hold_us[mode]} us' for mode in sorted(set(modes)))
        print(f'gen {name}: done event held until {held} into every slot', flush=True)

    # Keep one side out for the whole run, as its marked word comes too late
    if 'never_joins' in case:
        scenario.link_events.append({'side': case['never_joins'], 'drop_slot': 0, 'drop_sample': 0,
                                     'rejoin_slot': len(slot_ps)})

    # Time the last fragment of one message on both ports so that control
    # completes it just before the boundary of its target slot
    boundary = case.get('boundary')
    if boundary:
        step = boundary['slot']
        target_start = slot_ps[first_scenario + step]
        accept_ps = target_start - boundary['before_us'] * PS_PER_US
        for port in range(2):
            last = [d for d in deliveries if d[0] == step and d[2] == port][-1]
            payload_bytes = len(last[3]) - 18
            wire_end = accept_ps - (payload_bytes + CONTROL_LAG_BYTES) * CONTROL_BYTE_PS
            start = wire_end - wire_time_bytes(last[3]) * BYTE_PS
            last[1] = (accept_ps - slot_ps[first_scenario - 1 + step]) / PS_PER_US
            last.append(('end', int(start)))
        settings['accept_window'] = f'{int(target_start - ACCEPT_WINDOW_US * PS_PER_US)}:{int(target_start)}'
        print(f'gen {name}: message for slot {step} completes in control about {boundary["before_us"]} us '
              f'before {target_start / PS_PER_US:.3f} us', flush=True)


def review_checks(name, case, scenario, result, out, frames, settings, times, first_scenario, link_counts,
                  extra_reads):

    # Check that every message went out as back-to-back fragments on both ports
    if case.get('back_to_back'):
        previous = {}
        back_to_back = 0
        for start, port, frame_bytes in frames:
            payload = frame_bytes[14:]
            if payload[0] != 0x01:
                continue
            index = payload[1] >> 4
            if index > 0:
                if previous.get(port) != start:
                    sys.exit(f'gen {name}: fragment {index} on port {port} does not follow at once')
                back_to_back += 1
            previous[port] = start + wire_time_bytes(frame_bytes) * BYTE_PS
        print(f'gen {name}: {back_to_back} fragments follow the one before with the minimum gap', flush=True)
        extra_reads += [(0x260, 0, 0xFFFFFFFF), (0x264, 0, 0xFFFFFFFF)]

    # A side that never joins counts neither a loss nor a join, and shows
    # marker_late from its last join attempt
    if 'never_joins' in case:
        side = case['never_joins']
        link_counts[2 * side] = 0
        link_counts[2 * side + 1] = 0
        extra_reads.append((0x084 + 0x20 * side, 0x20, 0x24))

    # Both sides stay joined through the wander
    if 'links' in case and 'never_joins' not in case:
        extra_reads += [(0x084, 0x04, 0x07), (0x0A4, 0x04, 0x07)]

    # Expect the covariance bit of the DMRS symbol in every frame of the drop
    # slot and the lost bit from each symbol's own samples
    outage = case.get('outage')
    if case.get('headers'):
        drop, sample, rejoin = outage['slot'], outage['sample'], outage.get('rejoin_slot', outage['slot'] + 1)
        lines = []
        for index in range(drop, rejoin + 1):
            ext_cp = slot_mode(scenario, index)
            dmrs_end = symbol_end_sample(dmrs_symbol(ext_cp), ext_cp)
            time = times[first_scenario + index]
            halves = {rb // 50 for first, count, _, _ in scenario.allocations[index]
                      for rb in range(first, first + count)}
            skip = drop < index < rejoin or index == drop and sample < dmrs_end
            for sym in range(symbol_count(ext_cp)):
                if sym == dmrs_symbol(ext_cp):
                    continue
                lost = drop < index < rejoin or index == drop and symbol_end_sample(sym, ext_cp) > sample
                status = int(skip) << 2 | int(lost) << outage['side']
                lines.append(f'{time.frame} {time.slot} {sym} 0x07 0x{status:02X} {2 * len(halves)}')
        with open(out / 'headers.txt', 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        settings['headers'] = 'headers.txt'
        print(f'gen {name}: header status of {len(lines)} symbols in slots {drop} to {rejoin}', flush=True)

    # Keep the double-precision receiver's view of the measured slots
    if 'sinr_slots' in case:
        write_sinr_reference(name, case, scenario, result, out, times, first_scenario)
        settings['sinr'] = 'sinr_reference.npz'


def write_sinr_reference(name, case, scenario, result, out, times, first_scenario):
    # Skip the covariance update from the outage itself, not from the model's flags
    config = scenario.config
    ext_cp = config['ext_cp']
    if len(set(scenario.modes)) > 1:
        sys.exit(f'gen {name}: the SINR reference holds one CP mode, and the scenario changes it')
    outage = case['outage']
    dmrs_end = symbol_end_sample(dmrs_symbol(ext_cp), ext_cp)
    saved = [record['skip_cov'] for record in result.slots]
    for record in result.slots:
        index = record['index']
        record['skip_cov'] = (outage['slot'] < index < outage['rejoin_slot']
                              or index == outage['slot'] and outage['sample'] < dmrs_end)
    try:
        float_slots = reference.run_reference(scenario, result)
    finally:
        for record, skip in zip(result.slots, saved):
            record['skip_cov'] = skip

    # Store the sent symbols and the receiver's outputs of each measured slot
    nsym = symbol_count(ext_cp)
    measured = case['sinr_slots']
    meta = np.zeros((len(measured), 4), dtype=np.int64)
    truth = np.zeros((len(measured), nsym, 2, 1200), dtype=complex)
    double = np.zeros((len(measured), nsym, 2, 1200), dtype=complex)
    allocated = np.zeros((len(measured), 1200), dtype=bool)
    for n, index in enumerate(measured):
        record = result.slots[index]
        time = times[first_scenario + index]
        meta[n] = [index, first_scenario + index, time.frame, time.slot]
        truth[n] = scenario.symbols[index]
        for sym, values in float_slots[index]['equalized'].items():
            double[n, sym] = values
        allocated[n] = np.repeat(record['alloc_map'] >= 0, 12)
    np.savez(out / 'sinr_reference.npz', meta=meta, truth=truth, double=double, allocated=allocated,
             dmrs=dmrs_symbol(ext_cp), drop=outage['slot'], join=outage['rejoin_slot'])
    print(f'gen {name}: double-precision outputs of slots {list(measured)} kept for the SINR check', flush=True)


# From a symbol's last sample at the reader to its last beat at the beam
# reorder: the FFT of Specification (Latency) and the combiner's 17 cycles
B_REORDER_US = {ext_cp: fft + 17 * CYCLE_PS / PS_PER_US for ext_cp, fft in FFT_US.items()}


def planned_b_schedule(name, case, scenario, deliveries, keep_ports, settings, events, adjust, slot_ps,
                       first_scenario):
    config = scenario.config

    # Hold channel 1's framer from just before the last beat of symbol k. The
    # bank of k is then still unread when k + 2 reaches the buffer, and free
    # again for k + 3 (Specification, Reorder overrun).
    stall = case.get('stall')
    if stall:
        k = first_scenario + stall['slot']
        ext_cp = slot_mode(scenario, stall['slot'])
        last = reader_time(slot_ps[k], symbol_end_sample(stall['symbol'], ext_cp) - 1)
        start = int(last + (B_REORDER_US[ext_cp] - 2.0) * PS_PER_US)
        end = start + int(stall['us'] * PS_PER_US)
        settings['hold_ready1'] = f'{start}:{end}'
        settings['renumber'] = 1
        case['discarded'] = (stall['slot'], stall['symbol'] + 2)
        events += [f'at {start - 20 * PS_PER_US}', 'read 0x160 0x00000000 0x00000100',
                   'after overrun', 'read 0x160 0x00000100 0x00000100',
                   'write 0x160 0x00000100', 'read 0x160 0x00000000 0x00000100']
        print(f'gen {name}: channel 1 held from {start / PS_PER_US:.3f} us for {stall["us"]} us, symbol '
              f'{stall["symbol"] + 2} of slot {stall["slot"]} discarded', flush=True)

    # Reset the datapath between the two combiners' takes of one tag. The
    # harness holds the write's last SCK edge until control puts the message's
    # tag on the table bus, so the shell combiner has sent it into its
    # handshake and loses it while the beam 1 combiner still has it queued.
    tag = case.get('tag_reset')
    if tag:
        index = tag['slot']
        arrival = slot_ps[first_scenario - 1 + index]
        for delivery in deliveries:
            if delivery[0] == index:
                delivery.append('rtl_only')
        copies = len({delivery[2] for delivery in deliveries if delivery[0] == index})
        adjust['accepted'] += 1
        adjust['duplicate'] += copies - 1
        case['skipped_slots'] = (index - 1,)
        case['silent_slots'] = tuple(case.get('silent_slots', ())) + (index,)
        settings['renumber'] = 1
        events += [f'after accepted {arrival}', 'write_on_tag 0x010 0x00000004',
                   f'at {arrival + int(tag["release_us"] * PS_PER_US)}', 'write 0x010 0x00000000',
                   'read 0x014 0x00000000 0x00000004',
                   f'at {arrival + SLOT_PS + 100 * PS_PER_US}', 'read 0x024 0x80000000 0x80000000']
        print(f'gen {name}: datapath reset at the tag write of the message for slot {index}, released '
              f'{tag["release_us"]} us into slot {index - 1}', flush=True)

    # Take port 0's link down for a while. Every message and keep-alive that
    # port 0 would receive meanwhile is lost, and port 1's copies carry on.
    down = case.get('port0_down')
    if down:
        down_from = slot_ps[first_scenario + down['slot']] + int(down['us'] * PS_PER_US)
        down_to = down_from + int(down['ms'] * 1000 * PS_PER_US)
        settings['phy0_down_ps'] = down_from
        settings['phy0_up_ps'] = down_to
        lost = []
        for step in sorted({d[0] for d in deliveries if d[2] == 0}):
            batch = [d for d in deliveries if d[0] == step and d[2] == 0]
            start = slot_ps[first_scenario - 1 + step] + min(d[1] for d in batch) * PS_PER_US
            end = start + sum(wire_time_bytes(d[3]) for d in batch) * BYTE_PS
            if start < down_from < end or start < down_to < end:
                sys.exit(f'gen {name}: the message for slot {step} on port 0 meets an edge of the link loss')
            if down_from <= start < down_to:
                lost.append(step)
        deliveries[:] = [d for d in deliveries if not (d[2] == 0 and d[0] in lost)]
        keep_ports[0] = [t for t in keep_ports[0] if not down_from - PS_PER_US <= t < down_to]
        both = sorted({d[0] for d in deliveries if d[2] == 0} & {d[0] for d in deliveries if d[2] == 1})
        middle = down_from + int(1500 * PS_PER_US)
        events += [f'at {middle}', 'read 0x114 0x00000000 0x00000021', 'read 0x134 0x00000001 0x00000021',
                   'read 0x140 0x00000000 0x00000071', 'read 0x24C 0x00000000 0xFFFFFFFF',
                   'read 0x160 0x00000000 0x00000020',
                   f'at {down_to + 100 * PS_PER_US}', 'read 0x114 0x00000001 0x00000021']
        print(f'gen {name}: port 0 link down from {down_from / PS_PER_US:.3f} to {down_to / PS_PER_US:.3f} us, '
              f'port 0 copies lost for slots {lost}, both copies for slots {both}', flush=True)


def discard_symbol(name, case, result, index_of, first_scenario):
    # Take the discarded symbol's frames out of both ports' expected frames
    slot, symbol = case['discarded']
    for port in range(2):
        kept = []
        for frame_bytes in result.ports[port]:
            fields = parse_payload(frame_bytes[14:-4])
            if index_of[(fields['frame'], fields['slot'])] - first_scenario == slot and fields['sym'] == symbol:
                continue
            kept.append(frame_bytes)
        if len(result.ports[port]) - len(kept) != 4:
            sys.exit(f'gen {name}: symbol {symbol} of slot {slot} has {len(result.ports[port]) - len(kept)} '
                     f'frames on port {port}, not 4')
        result.ports[port] = kept
    print(f'gen {name}: the 4 frames of symbol {symbol} of slot {slot} left out on both ports', flush=True)


def planned_b_reads(case, scenario, extra_reads):
    # Replace or add the variant B counters that these cases change
    def expect(address, value):
        for n, read in enumerate(extra_reads):
            if read[0] == address:
                extra_reads[n] = (address, value, 0xFFFFFFFF)
                return
        extra_reads.append((address, value, 0xFFFFFFFF))

    if 'stall' in case:
        expect(0x244, 1)
        expect(0x270, 0)
    if 'tag_reset' in case:
        expect(0x240, 1)
        expect(0x248, 0)
        expect(0x270, symbol_count(slot_mode(scenario, case['tag_reset']['slot'] - 1)))
    if 'port0_down' in case:
        expect(0x270, 0)


# Fragments of a timed message end this far apart on the wire, so that
# control has taken each one before the next is complete
FRAGMENT_SPACING_PS = 30 * PS_PER_US


def stepped_slots(case, slot_ps, first_scenario):
    # Move the slots after a step of the board's time base earlier
    step = case.get('sync_step')
    if not step:
        return slot_ps
    first = first_scenario + step['slot'] + 1
    early = SLOT_PS - int(step['us'] * PS_PER_US)
    return [start - early if k >= first else start for k, start in enumerate(slot_ps)]


def insert_events(events, at_ps, lines):
    # Keep the register program in time order
    for n, line in enumerate(events):
        if line.startswith('at ') and float(line.split()[1]) > at_ps:
            events[n:n] = [f'at {int(at_ps)}'] + lines
            return
    events += [f'at {int(at_ps)}'] + lines


def timer_reads(time, following, realignments=None):
    # TIMER_STATUS names the slot in progress and TIMER_LOAD the next one
    lines = [f'read 0x024 0x{0x80000000 | time.frame << 16 | time.slot:08X} 0x83FF001F',
             f'read 0x020 0x{following.frame << 16 | following.slot:08X} 0x03FF001F']
    if realignments is not None:
        lines.append(f'read 0x210 0x{realignments:08X} 0xFFFFFFFF')
    return lines


def completion_ps(deliveries, step, port, slot_start):
    # Time at which control completes a port's copy of a message whose
    # fragments are sent back to back from their arrival
    batch = [d for d in deliveries if d[0] == step and d[2] == port]
    wire_end = slot_start + min(d[1] for d in batch) * PS_PER_US + sum(wire_time_bytes(d[3]) for d in batch) * BYTE_PS
    return wire_end + (len(batch[-1][3]) - 18 + CONTROL_LAG_BYTES) * CONTROL_BYTE_PS


def planned_schedule(name, case, deliveries, settings, events, extra_reads, adjust, slot_ps, times,
                     first_scenario, absent_slots, optional_slots):
    reset = case.get('reset')

    # Complete the message for the slot after the reset early in the reset
    # slot, so that the reset comes during its table copy
    copy = case.get('copy')
    if copy:
        step = reset['slot'] + 1
        accept_ps = slot_ps[first_scenario + reset['slot']] + copy['us'] * PS_PER_US
        for port in range(2):
            fragments = [d for d in deliveries if d[0] == step and d[2] == port]
            end = accept_ps - (len(fragments[-1][3]) - 18 + CONTROL_LAG_BYTES) * CONTROL_BYTE_PS
            for n, delivery in enumerate(reversed(fragments)):
                start = end - n * FRAGMENT_SPACING_PS - wire_time_bytes(delivery[3]) * BYTE_PS
                delivery[1] = (start - slot_ps[first_scenario + reset['slot']]) / PS_PER_US
                delivery.append(('end', int(start)))
        settings['accept_window'] = f'{int(accept_ps - 2 * PS_PER_US)}:{int(accept_ps + 2 * PS_PER_US)}'
        settings['copy_reset'] = 1
        extra_reads.append((0x240, 1, 0xFFFFFFFF))
        print(f'gen {name}: message for slot {step} completes in control {copy["us"]} us into slot '
              f'{reset["slot"]}, datapath reset {reset["us"] + WRITE_PS / PS_PER_US:.1f} to '
              f'{reset["us"] + reset["hold_us"] + DATAPATH_RELEASE_PS / PS_PER_US:.1f} us into it', flush=True)

    # Step the board's time base forward at an edge. Both transceivers follow
    # it and skip the rest of the slot. The timer restarts the slot with the
    # next number. In the first half of a slot it keeps the banks, so that
    # slot's message is in other banks and the slot is missing.
    step = case.get('sync_step')
    glitch = case.get('sync_glitch')
    if step:
        cut = step['slot']
        k = first_scenario + cut
        early = SLOT_PS - int(step['us'] * PS_PER_US)
        skip = round(early / SAMPLE_PS)
        settings['sync_step'] = f'{k + 1}:{early}'
        settings['link_step'] = f'{(k + 1) * SLOT_SAMPLES - skip}:{skip}'
        if abs(step['us'] - SLOT_PS / 2 / PS_PER_US) < 1.0:
            sys.exit(f'gen {name}: the step is too close to the middle of the slot to tell whether the banks step')
        missing = {cut + 1} if step['us'] < SLOT_PS / 2 / PS_PER_US else set()

        # Count each copy of the restarted slot's message that control
        # completes before the edge as taken or a duplicate, and each one
        # completed after it as late, because the timer then runs in its slot
        if missing:
            ends = [completion_ps(deliveries, cut + 1, port, slot_ps[k])
                    for port in sorted({d[2] for d in deliveries if d[0] == cut + 1})]
            if any(abs(end - slot_ps[k + 1]) < 5 * PS_PER_US for end in ends):
                sys.exit(f'gen {name}: a copy of the message for slot {cut + 1} completes within 5 us of the step')
            taken = sum(1 for end in ends if end < slot_ps[k + 1])
            adjust['accepted'] += min(taken, 1)
            adjust['duplicate'] += max(taken - 1, 0)
            adjust['late'] += len(ends) - taken
        insert_events(events, slot_ps[k + 1] + 100 * PS_PER_US, timer_reads(times[k + 1], times[k + 2], 1))
        print(f'gen {name}: slot_sync steps {early / PS_PER_US:.0f} us forward {step["us"]} us into slot {cut}, '
              f'the links skip {skip} samples, restarted slot {"missing" if missing else "with its tables"}',
              flush=True)

    # Add one edge to slot_sync in the first half of a timer slot. The real
    # edge that follows realigns the timer again, so the timer and control
    # both run a slot ahead of the board and every later message is late,
    # until TIMER_LOAD is written and the datapath reset.
    elif glitch:
        cut = glitch['slot']
        k = first_scenario + cut
        settings['sync_glitch'] = int(slot_ps[k] + glitch['us'] * PS_PER_US)
        missing = set(range(cut + 1, reset['slot'] + 2))
        late = missing - {cut + 1}

        # The message for the slot after the glitch is taken, and the one
        # that the reset slot would take is late, so only the late ones add
        adjust['late'] += 2 * len(late)
        insert_events(events, slot_ps[k + 2] + 100 * PS_PER_US, timer_reads(times[k + 3], times[k + 4], 2))
        k = first_scenario + reset['slot']
        insert_events(events, slot_ps[k] + case['timer_load_us'] * PS_PER_US,
                      [f'write 0x020 0x{times[k + 1].frame << 16 | times[k + 1].slot:08X}'])
        print(f'gen {name}: one slot_sync glitch {glitch["us"]} us into slot {cut}, messages for slots '
              f'{sorted(late)} late, TIMER_LOAD written {case["timer_load_us"]} us into slot {reset["slot"]}',
              flush=True)
    else:
        return

    # Expect no frame from the cut slot and the missing ones, every frame of
    # the slot before the reset, the timer back on the board's numbers after
    # the reset, and one slot missing after it
    case['skipped_slots'] = tuple(sorted(set(case.get('skipped_slots', ())) | {cut}))
    absent_slots.update({cut} | missing)
    optional_slots.discard(reset['slot'] - 1)
    for delivery in deliveries:
        if delivery[0] in missing and 'rtl_only' not in delivery:
            delivery.append('rtl_only')
    k = first_scenario + reset['slot'] + 2
    insert_events(events, slot_ps[k] + 100 * PS_PER_US, timer_reads(times[k], times[k + 1]))
    extra_reads.append((0x240, 1, 0xFFFFFFFF))


# The realign pulse reaches the front ends 6 cycles after a slot_sync edge on
# the sample grid, one cycle before the slot start that READ_ORIGIN_PS counts from
REALIGN_PS = 6 * CYCLE_PS

# Within this much of a symbol's end the synchronizer's phase decides the outcome
STEP_MARGIN_PS = 8 * CYCLE_PS

# The done event of a variant A slot comes after the FFT output of its DMRS
# symbol is complete and before the equalizer deadline (Specification, Latency)
DONE_WINDOW_US = {False: (364.7, 410.0), True: (352.7, 421.0)}


def useful_start(symbol, ext_cp):
    return symbol_end_sample(symbol, ext_cp) - 2048


def step_symbols(name, case, scenario, slot_ps, first_scenario, absent_slots):
    # Expect the symbols of the cut slot whose last word reached the front
    # ends before the realign pulse, and none after them. Variant A sends them
    # only if the slot's done event came before the edge. The restarted slot
    # loses every symbol that starts while the split one still enters.
    step = case.get('sync_step')
    if not step:
        return
    cut = step['slot']
    k = first_scenario + cut
    edge = slot_ps[k + 1]
    realign = edge + REALIGN_PS
    ext_cp = slot_mode(scenario, cut)
    sent, split_end = 0, None
    for symbol in range(symbol_count(ext_cp)):
        end = reader_time(slot_ps[k], symbol_end_sample(symbol, ext_cp))
        if abs(end - realign) < STEP_MARGIN_PS:
            sys.exit(f'gen {name}: the step comes within {STEP_MARGIN_PS / 1000:.0f} ns of the end of symbol {symbol}')
        if end <= realign:
            sent += 1
        elif split_end is None and reader_time(slot_ps[k], useful_start(symbol, ext_cp)) < realign:
            split_end = end

    # Drop the symbols of the restarted slot that start while the split one enters
    restart_ext_cp = slot_mode(scenario, cut + 1)
    accepted, dropped = [], set()
    for symbol in range(symbol_count(restart_ext_cp)):
        start = reader_time(edge, useful_start(symbol, restart_ext_cp))
        if split_end is not None and abs(start - split_end) < STEP_MARGIN_PS:
            sys.exit(f'gen {name}: symbol {symbol} of the restarted slot starts as the split symbol ends')
        if split_end is not None and start < split_end:
            dropped.add(symbol)
        else:
            accepted.append(start)

    case['split_first'] = split_end is not None and sent == 0
    split = f'symbol {sent} split' if split_end is not None else 'no symbol split'
    step_us = (edge - slot_ps[k]) / PS_PER_US
    if scenario.variant == 'A':
        opens, closes = DONE_WINDOW_US[ext_cp]
        if opens <= step_us <= closes:
            sys.exit(f'gen {name}: the step at {step_us:.1f} us comes between {opens} and {closes} us, '
                     'where the time of the done event decides')
        if step_us < opens:
            sent = 0
    if sent:
        case['skipped_slots'] = tuple(index for index in case['skipped_slots'] if index != cut)
        absent_slots.discard(cut)
    case['unsent'] = {cut: set(range(sent, symbol_count(ext_cp))), cut + 1: dropped}
    case['restart_starts'] = accepted
    print(f'gen {name}: slot {cut} sends symbols {list(range(sent))}, {split}, restarted slot {cut + 1} '
          f'drops symbols {sorted(dropped)}', flush=True)


def step_reads(name, case, scenario, result, events, slot_ps, first_scenario):
    # Read COUNTER[16], and COUNTER[18] in variant B, once the slot after the
    # restarted one has started. Before the cut slot, only the timer slots
    # ahead of the scenario and the slots whose message the model lost count.
    step = case.get('sync_step')
    if not step:
        return
    cut = step['slot']
    k = first_scenario + cut
    edge = slot_ps[k + 1]
    before = first_scenario + sum(1 for record in result.slots[:cut]
                                  if scenario.allocations[record['index']] and not np.any(record['alloc_map'] >= 0))
    addresses = (0x240, 0x248) if scenario.variant == 'B' else (0x240,)
    split_first = int(case['split_first'])
    restart_missing = int(step['us'] < SLOT_PS / 2 / PS_PER_US)
    insert_events(events, slot_ps[k + 2] + 100 * PS_PER_US,
                  [f'read 0x{address:03X} 0x{before + split_first + restart_missing:08X} 0xFFFFFFFF'
                   for address in addresses])

    # A split symbol 0 is tag checked when the restarted slot's first symbol
    # enters the FFT, and that slot when its second one enters. Clear
    # IRQ_STATUS bit 7 before the edge and read it between the two checks.
    if split_first:
        first, second = case['restart_starts'][:2]
        insert_events(events, edge - 20 * PS_PER_US, ['write 0x160 0x00000080', 'read 0x160 0x00000000 0x00000080'])
        insert_events(events, (first + second) / 2,
                      ['read 0x160 0x00000080 0x00000080']
                      + [f'read 0x{address:03X} 0x{before + 1:08X} 0xFFFFFFFF' for address in addresses])
        print(f'gen {name}: IRQ_STATUS bit 7 cleared 20 us before the edge and read '
              f'{((first + second) / 2 - edge) / PS_PER_US:.1f} us after it', flush=True)


def marker_outcome(step):
    if step.joined:
        return 'both sides stay joined'
    offset = step.marker_early
    samples = 'one sample' if abs(offset) == 1 else f'{abs(offset)} samples'
    return f'markers {samples} {"early" if offset > 0 else "late"}, both sides lost'


def grid_edges(name, case, first_sync, timer_slots, first_scenario, out, settings):
    # Place every slot_sync edge of a case that steps off the sample grid.
    # The harness raises the edges up to three slots past the timer slots.
    if 'grid_steps' not in case:
        return None
    try:
        plan = sync_grid.plan_edges(case, timer_slots + 3, first_scenario)
    except ValueError as error:
        sys.exit(f'gen {name}: {error}')
    edges = [first_sync + k * SLOT_PS - early for k, early in enumerate(plan.early_ps)]
    with open(out / 'sync_edges.txt', 'w') as handle:
        handle.write(''.join(f'{edge:.3f}\n' for edge in edges))
    settings['sync_edges'] = 'sync_edges.txt'
    if plan.link_steps():
        settings['link_steps'] = plan.link_steps()
    case['edge_plan'] = plan
    jittered = sum(1 for cycles in plan.jitter if cycles)
    for step in plan.steps:
        print(f'gen {name}: edge of timer slot {step.target} {step.step_us:.3f} us into slot {step.cut}, taken '
              f'{step.shift} cycles early at phase {step.phase:+d}, slot restarted {step.grid} cycles early, '
              f'links {"skip " + str(step.skip) + " samples" if step.follows else "keep their markers"}, '
              f'{marker_outcome(step)}', flush=True)
    print(f'gen {name}: {len(edges)} edges, {len(plan.realigned)} realignments, {jittered} edges moved by a cycle',
          flush=True)
    return edges[:timer_slots]


# Fill of each side's link FIFO that the join tests with the delays of LINKS,
# as the reader probe prints it (247 and 244 words in sync_trial_452_a), and
# the fills that a join accepts
JOIN_LEVEL_WORDS = (247, 244)
JOIN_FILL_WORDS = (16, 496)

# LINK_x_STATUS of a joined side: state 4, clock, no marker_late, every lane aligned
JOINED_STATUS = 0x0001FF14


def grid_schedule(name, case, scenario, deliveries, settings, events, adjust, slot_ps, times, first_scenario,
                  absent_slots, first_sync):
    # Expect each step as a realignment on the grid: the cut slot's whole
    # symbols, the restarted slot without the symbols that start while the
    # split one enters, missing if the edge is in the first half, and the
    # timer's numbers and realignment count after it
    plan = case.get('edge_plan')
    if not plan:
        return
    unsent = case.setdefault('unsent', {})
    skipped = set(case.get('skipped_slots', ()))

    # Number the frames as they leave, since the model's sequence also counts the unsent symbols
    settings['renumber'] = 1
    case['grid_counts'] = []
    for number, step in enumerate(plan.steps):
        cut, k, t = step.cut, step.target - 1, step.target
        ext_cp = slot_mode(scenario, cut)
        restart_ext_cp = slot_mode(scenario, cut + 1)
        if abs(step.step_us - SLOT_PS / 2 / PS_PER_US) < 1.0:
            sys.exit(f'gen {name}: the step is too close to the middle of the slot to tell whether the banks step')
        missing = step.step_us < SLOT_PS / 2 / PS_PER_US

        # Take the restart and the reader's times from the grid, not from the edge
        cut_start = plan.timer_ps(first_sync, k)
        restart = plan.timer_ps(first_sync, t)
        realign = restart + REALIGN_PS
        sent, split_end = 0, None
        for symbol in range(symbol_count(ext_cp)):
            end = reader_time(cut_start, symbol_end_sample(symbol, ext_cp))
            if abs(end - realign) < STEP_MARGIN_PS:
                sys.exit(f'gen {name}: step {number} comes within {STEP_MARGIN_PS / 1000:.0f} ns of the end of '
                         f'symbol {symbol}')
            if end <= realign:
                sent += 1
            elif split_end is None and reader_time(cut_start, useful_start(symbol, ext_cp)) < realign:
                split_end = end
        dropped = set()
        for symbol in range(symbol_count(restart_ext_cp)):
            start = reader_time(restart, useful_start(symbol, restart_ext_cp))
            if split_end is not None and abs(start - split_end) < STEP_MARGIN_PS:
                sys.exit(f'gen {name}: symbol {symbol} of the restarted slot {cut + 1} starts as the split symbol ends')
            if split_end is not None and start < split_end:
                dropped.add(symbol)
        split = f'symbol {sent} split' if split_end is not None else 'no symbol split'
        if split_end is not None and sent == 0:
            sys.exit(f'gen {name}: step {number} splits symbol 0, whose tag check these cases do not time')
        if scenario.variant == 'A':
            opens, closes = DONE_WINDOW_US[ext_cp]
            if opens <= step.step_us <= closes:
                sys.exit(f'gen {name}: step {number} at {step.step_us:.1f} us comes between {opens} and {closes} us')
            if step.step_us < opens:
                sent = 0
        if not sent:
            skipped.add(cut)
            absent_slots.add(cut)
        unsent[cut] = set(range(sent, symbol_count(ext_cp)))
        unsent[cut + 1] = dropped

        # Count the restarted slot's message as in a whole-sample step
        if missing:
            absent_slots.add(cut + 1)
            if scenario.variant == 'B':
                case['silent_slots'] = tuple(case.get('silent_slots', ())) + (cut + 1,)
            ends = [completion_ps(deliveries, cut + 1, port, slot_ps[k])
                    for port in sorted({d[2] for d in deliveries if d[0] == cut + 1})]
            if any(abs(end - slot_ps[t]) < 5 * PS_PER_US for end in ends):
                sys.exit(f'gen {name}: a copy of the message for slot {cut + 1} completes within 5 us of the step')
            taken = sum(1 for end in ends if end < slot_ps[t])
            adjust['accepted'] += min(taken, 1)
            adjust['duplicate'] += max(taken - 1, 0)
            adjust['late'] += len(ends) - taken
            for delivery in deliveries:
                if delivery[0] == cut + 1 and 'rtl_only' not in delivery:
                    delivery.append('rtl_only')

        # Lose both sides at the restarted slot's read time when the markers
        # do not meet it. A side rejoins at the next slot's marker if that
        # marker still reaches the FIFO 16 to 496 words before its read time
        # (Specification, Link FIFO and reader). A marker that comes later
        # than its read time is never at the head at a later one, so the side
        # does not rejoin.
        if not step.joined:
            if len(plan.steps) > 1:
                sys.exit(f'gen {name}: step {number} moves the markers in a case with more than one step, '
                         'which is not modelled')
            levels = [fill + 4 * step.marker_early for fill in join_fills(case)]
            rejoins = all(JOIN_FILL_WORDS[0] <= level <= JOIN_FILL_WORDS[1] for level in levels)
            if not rejoins and any(level > 0 for level in levels):
                sys.exit(f'gen {name}: step {number} leaves join levels of {levels} words, which is not modelled')
            rejoin = rejoin_place(case, cut + 2) if rejoins else {'rejoin_slot': 1 << 30}
            for side in range(2):
                scenario.link_events.append(dict({'side': side, 'drop_slot': cut + 1, 'drop_sample': 0}, **rejoin))
            if rejoins:
                case['rejoined_at'] = cut + 2
                print(f'gen {name}: step {number}: both sides rejoin at slot {cut + 2} with join levels of '
                      f'{levels[0]} and {levels[1]} words', flush=True)
            else:
                case['unlatched_from'] = cut + 1

        # Read the timer 100 us into the restarted slot, and the realignment
        # count again in the two slots after it
        insert_events(events, slot_ps[t] + 100 * PS_PER_US, timer_reads(times[t], times[t + 1], number + 1))
        for later in (t + 1, t + 2):
            if later < len(slot_ps):
                insert_events(events, slot_ps[later] + 100 * PS_PER_US, [f'read 0x210 0x{number + 1:08X} 0xFFFFFFFF'])
        case['grid_counts'].append((cut, t, int(missing)))
        print(f'gen {name}: step {number}: slot {cut} sends symbols {list(range(sent))}, {split}, restarted slot '
              f'{cut + 1} {"missing" if missing else "with its tables"} drops symbols {sorted(dropped)}', flush=True)
    case['skipped_slots'] = tuple(sorted(skipped))


def grid_reads(name, case, scenario, result, events, slot_ps, first_scenario):
    # Read COUNTER[16], and COUNTER[18] in variant B, 100 us into the second
    # slot after each restart. The timer slots ahead of the scenario and the
    # slots whose message the model lost count as missing.
    if 'grid_counts' not in case:
        return
    addresses = (0x240, 0x248) if scenario.variant == 'B' else (0x240,)
    for cut, t, missing in case['grid_counts']:
        lost = sum(1 for record in result.slots[:cut + 1]
                   if scenario.allocations[record['index']] and not np.any(record['alloc_map'] >= 0))
        expected = first_scenario + lost + missing
        if t + 1 < len(slot_ps):
            insert_events(events, slot_ps[t + 1] + 100 * PS_PER_US,
                          [f'read 0x{address:03X} 0x{expected:08X} 0xFFFFFFFF' for address in addresses])
    print(f'gen {name}: missing slot counts read after {len(case["grid_counts"])} steps', flush=True)


def grid_counts(case, scenario, counters, link_counts, extra_reads):
    # Count every restart in COUNTER[4], every slot without tables in
    # COUNTER[16] (and COUNTER[18] in variant B), and show a side that never
    # rejoins as waiting with marker_late
    plan = case.get('edge_plan')
    if not plan:
        return
    link_counts[4] = len(plan.realigned)
    missing = 1 + TIMING['warmup_slots'] + counters['missing_tables']
    addresses = (0x240, 0x248) if scenario.variant == 'B' else (0x240,)
    extra_reads[:] = [read for read in extra_reads if read[0] not in addresses]
    extra_reads[:0] = [(address, missing, 0xFFFFFFFF) for address in addresses]
    if 'unlatched_from' in case:
        extra_reads += [(0x084, 0x20, 0x24), (0x0A4, 0x20, 0x24)]
    if 'rejoined_at' in case:
        extra_reads += [(0x084, JOINED_STATUS, 0xFFFFFFFF), (0x0A4, JOINED_STATUS, 0xFFFFFFFF)]


# A solver reset written from here on meets the estimator's pass, which
# starts when the DMRS symbol's FFT output is complete, at 364.7 us or
# 352.7 us into the slot (Specification, Latency)
SOLVER_CUT_US = {False: 360.0, True: 348.0}


# From the start of the write that clears SOFT_RESET.datapath to the
# datapath's release, as run on the RTL. A write started this long before a
# slot edge releases the datapath on that edge, whose slot_sync pulse then
# lies in the first cycle after the reset.
DATAPATH_RELEASE_PS = 2_769_140.625


def board_counters(result, case, frames, keepalive, settings, count_ps):
    # Every counter restarts at the board reset. Every copy of the message
    # that arrives before the timer restarts is early, and each later slot is
    # accepted once and counted once as a duplicate for each further copy.
    index = case['board_reset']['slot']
    released = int(settings[case['board_reset'].get('pin', 'board_reset')].split(':')[1])
    later = [record for record in result.slots if record['index'] >= index + 2]
    copies = len({port for _, port, frame_bytes in frames if frame_bytes is not keepalive})
    counters = Counter(accepted=len(later), duplicate=len(later) * (copies - 1), early=copies)
    counters['cov_skipped'] = sum(1 for record in later if record['skip_cov'])
    counters['other_type'] = sum(
        1 for start, _, frame_bytes in frames if frame_bytes is keepalive and released < start < count_ps)
    return counters, [0, 1, 0, 1, 0]


def run_refused(scenario, case, batches):
    # Run the model as if the timer missed the edge and started a slot later.
    # The message of that slot then arrives while the timer is stopped.
    index = case['refused']
    refused_case = dict(case, skipped_slots=(index, index + 1))
    messages = scenario.messages
    scenario.messages = [[] if step == index + 2 else batch for step, batch in enumerate(batches)]
    try:
        return run_model(scenario, refused_case)
    finally:
        scenario.messages = messages


def outcome_frames(result, refused, case, port, index_of, first_scenario):
    # Frames before the edge are common, and each outcome has its own after it
    if refused is None:
        return [(frame_bytes, '') for frame_bytes in result.ports[port]]
    split = case['refused'] + 2
    frames = []
    for source, outcome in ((result, ''), (result, 'taken'), (refused, 'refused')):
        for frame_bytes in source.ports[port]:
            fields = parse_payload(frame_bytes[14:-4])
            later = index_of[(fields['frame'], fields['slot'])] - first_scenario >= split
            if later == bool(outcome):
                frames.append((frame_bytes, outcome))
    return frames


def refused_program(refused, adjust, frames, keepalive, count_ps, extra_reads, program, link_counts):
    # Counters if the edge was missed, which makes every copy of one message early
    counters = Counter(refused.counters)
    counters.update(adjust)
    counters['early'] += len({port for _, port, frame_bytes in frames if frame_bytes is not keepalive})
    counters['other_type'] += sum(
        1 for start, _, frame_bytes in frames if frame_bytes is keepalive and start < count_ps)
    extra = [(address, counters['cov_skipped'] if address == 0x248 else value, mask)
             for address, value, mask in extra_reads]
    return program(counters, count_ps, link_counts, extra)


def per_outcome(program, other, length):
    # Make each read whose value differs in the other outcome conditional
    head = program[:length - len(other)]
    lines = []
    for taken, refused in zip(program[len(head):], other):
        if taken == refused:
            lines.append(taken)
        else:
            lines += [f'if taken {taken}', f'if refused {refused}']
    return head + lines


# Byte of a frame, counted from the destination address, that carries RX_ER
RX_ERROR_BYTE = 30

# Frame sizes with the FCS, either side of the 64 to 1,518 bytes that the
# receive MAC takes
RX_FAULT_BYTES = {'runt': 63, 'longest': 1518, 'oversize': 1519}


def rx_fault_frame(config, kind):
    # A fragment of type 2, which control drops and counts if the MAC passes it
    ethertype = config['ethertype']
    if kind.startswith('ethertype'):
        ethertype ^= 0x0001
    frame = mac_bytes(config['unit_mac']) + mac_bytes(config['du_mac']) + ethertype.to_bytes(2, 'big')
    frame += bytes([0x02, 0x01, 0, 0, 0, 1, 0, 0])
    frame += bytes(RX_FAULT_BYTES.get(kind, 64) - 4 - len(frame))
    fcs = crc32(frame).to_bytes(4, 'little')
    if kind == 'ethertype_bad_fcs':
        fcs = bytes([fcs[0] ^ 0xFF]) + fcs[1:]
    return frame + fcs


def insert_rx_faults(name, case, scenario, deliveries):
    # Put each faulty frame behind fragment 1 of its port's copy, and any
    # earlier faulty frames there. The receive MAC drops a frame with RX_ER,
    # so the model does not see it.
    anchors = {}
    for fault in case.get('rx_faults', ()):
        copy = [d for d in deliveries if d[0] == fault['step'] and d[2] == fault['port'] and len(d) == 4]
        anchor = copy[1]
        after = anchors.get(id(anchor), anchor)
        delivery = [fault['step'], anchor[1], fault['port'], rx_fault_frame(scenario.config, fault['kind'])]
        if fault['kind'] == 'rx_er':
            delivery += ['rtl_only', ('rx_er', RX_ERROR_BYTE)]
        position = next(n for n, d in enumerate(deliveries) if d is after)
        deliveries.insert(position + 1, delivery)
        anchors[id(anchor)] = delivery
        print(f'gen {name}: {fault["kind"]} frame of {len(delivery[3])} bytes behind fragment 1 of the port '
              f'{fault["port"]} copy of the message for slot {fault["step"]}', flush=True)


# Bounds of the move back to port 0 and of the end of port 0's loss, as
# Interface (Failover) states them: 0.5 us for the command to reach the port
# select and 33.7 us for the half band in progress to finish on port 1,
# 10.9 us to assemble the first half band on port 0, and at most five more
# frames that port 1 still holds
FAILBACK_SWITCH_LIMIT_US = 0.5 + 33.7
FAILBACK_ASSEMBLY_LIMIT_US = 10.9
FAILBACK_DRAIN_LIMIT_US = FAILBACK_SWITCH_LIMIT_US + 5 * FRAME_US
PORT0_CLEAR_LIMIT_US = 0.5


# RESET_STATUS with only rx0 in reset, and the rx0 counters (COUNTER[12],
# COUNTER[14] and COUNTER[24])
NO_CLOCK_RESET_STATUS = 0x20
RX0_COUNTERS = (0x230, 0x238, 0x260)


def port0_fault(name, case, scenario, slot_ps, first_scenario, settings, events, extra_reads):
    # Lose port 0 and bring it back, or lose it from power-on. Returns the
    # window in which the DU sends nothing on port 0.
    fault = case['port0_fault']
    variant_b = scenario.variant == 'B'
    irq = 0 if variant_b else 0x20
    if fault['kind'] == 'back':
        k = first_scenario + fault['slot']
        down_from = slot_ps[k] + int(fault['us'] * PS_PER_US)
        up_at = slot_ps[k + 1] + int(fault['up_us'] * PS_PER_US)
        ignored = slot_ps[k] + int(fault['ignored_us'] * PS_PER_US)
        back = slot_ps[k + 1] + int(fault['back_us'] * PS_PER_US)
        settings['phy0_down_ps'] = down_from
        settings['phy0_up_ps'] = up_at

        # Variant A fails over on the link down and keeps the cause after the
        # move back. Variant B never fails over and ignores FAILOVER_CTRL.
        active, cause, lost = (0, 0, 0) if variant_b else (1, 0x10, 0x20)
        events += [f'at {ignored}', 'write 0x144 0x00000001',
                   f'read 0x140 0x{cause | active:08X} 0x00000071', f'read 0x114 0x{lost:08X} 0x00000021',
                   f'at {up_at + 100 * PS_PER_US}', 'read 0x114 0x00000001 0x00000021',
                   f'read 0x140 0x{cause | active:08X} 0x00000071',
                   f'at {back}', 'write 0x144 0x00000001', f'read 0x140 0x{cause:08X} 0x00000071']
        extra_reads += [(0x140, cause, 0x71), (0x24C, active, 0xFFFFFFFF), (0x114, 0x01, 0x21), (0x160, irq, 0x20)]
        if not variant_b:
            settings['failover'] = 1
            settings['port0_loss_ps'] = down_from
            settings['failback_ps'] = int(back + WRITE_PS)
            settings['failback_switch_limit_us'] = FAILBACK_SWITCH_LIMIT_US
            settings['failback_assembly_limit_us'] = FAILBACK_ASSEMBLY_LIMIT_US
            settings['failback_drain_limit_us'] = FAILBACK_DRAIN_LIMIT_US
            settings['port0_clear_limit_us'] = PORT0_CLEAR_LIMIT_US
        print(f'gen {name}: port 0 link down from {down_from / PS_PER_US:.3f} to {up_at / PS_PER_US:.3f} us, '
              f'FAILOVER_CTRL written at {ignored / PS_PER_US:.3f} and {back / PS_PER_US:.3f} us', flush=True)
        return down_from, up_at

    # Port 0 never comes up: its PHY reports link down, or drives no RXC, from
    # power-on. The in-band status counts only once PORT0_PHY releases the rx0
    # domain, while a missing RXC is seen from the end of control's reset.
    no_clock = fault['kind'] == 'power_on_no_clock'
    if no_clock:
        settings['phy0_no_clock'] = 1
        status, port_status, port_mask = 0x21, 0x20, 0x3F
    else:
        settings['phy0_down_ps'] = 0
        status, port_status, port_mask = 0x11, 0x30, 0x31
    if variant_b:
        status, port_status = 0, port_status & ~0x20
    else:
        settings['failover'] = 1
        settings['failover_power_on'] = 1
        settings['port0_loss_ps'] = 0
    events += [f'read 0x140 0x{status:08X} 0x00000071', f'read 0x24C 0x{status & 1:08X} 0xFFFFFFFF',
               f'read 0x114 0x{port_status:08X} 0x{port_mask:08X}', f'read 0x160 0x{irq:08X} 0x00000020']
    extra_reads += [(0x140, status, 0x71), (0x24C, status & 1, 0xFFFFFFFF), (0x114, port_status, port_mask),
                    (0x160, irq, 0x20)]

    # Without RXC the rx0 domain stays in reset, so RESET_STATUS shows it and
    # every rx0 counter reads 0 (Interface, Domain resets)
    if no_clock:
        reads = [(0x014, NO_CLOCK_RESET_STATUS, 0x7F)] + [(address, 0, 0xFFFFFFFF) for address in RX0_COUNTERS]
        events += [f'read 0x{address:03X} 0x{value:08X} 0x{mask:08X}' for address, value, mask in reads]
        extra_reads += reads
    print(f'gen {name}: port 0 {"drives no RXC" if no_clock else "reports link down"} from power-on', flush=True)
    return 0, float('inf')


# Each step's counters are read this long into its slot, once both copies of
# its message and the faulty frames are in
STEP_READ_US = 300.0

# BUILD holds the ROM's placeholder word in RTL simulation, because only the
# flow writes the build word, into the routed bitstream
BUILD_SIMULATED = 0x00000000

# RXC stops 20 ns after the fetch edge of the first read that must time out,
# before control raises its request, and returns 60 ns after the fetch edge of
# the third, so that the copy that the first read asked for reaches control
# within the third read's 32-cycle wait. The stop then lasts 7.84 us, inside
# the 8 us after which variant A calls RXC missing and fails over.
RXC_STOP_AFTER_FETCH_PS = 20_000
RXC_RETURN_AFTER_FETCH_PS = 60_000
FRAME_CLEARANCE_PS = 2 * PS_PER_US
RX0_READS = {'fcs_errors_port0': 0x230, 'ethertype_errors_port0': 0x238, 'ring_drops_port0': 0x260}


def rx0_clock_stop(name, case, slot_ps, first_scenario, settings, events, frames, config):
    # Read COUNTER[12] with RXC running, then COUNTER[12], COUNTER[14] and
    # COUNTER[24] with it stopped, and all three again once it is back
    stop = case['rx0_clock_stop']
    start = slot_ps[first_scenario + stop['slot']] + int(stop['us'] * PS_PER_US)
    counts = Counter()
    for frame_start, port, frame_bytes in frames:
        if port == 0 and frame_start < start:
            error = receive_frame(frame_bytes, config['ethertype'])[1]
            if error:
                counts[f'{error}_errors_port0'] += 1
    if not counts['fcs_errors_port0'] or not counts['ethertype_errors_port0'] \
            or counts['fcs_errors_port0'] == counts['ethertype_errors_port0']:
        sys.exit(f'gen {name}: COUNTER[12] and COUNTER[14] need counts of their own, not {dict(counts)}')
    fetches = [start + n * QSPI_READ_SLOT_PS + FETCH_PS for n in range(1, 4)]
    stopped = int(fetches[0] + RXC_STOP_AFTER_FETCH_PS)
    running = int(fetches[2] + RXC_RETURN_AFTER_FETCH_PS)
    for frame_start, port, frame_bytes in frames:
        end = frame_start + wire_time_bytes(frame_bytes) * BYTE_PS
        if port == 0 and end > stopped - FRAME_CLEARANCE_PS and frame_start < running + FRAME_CLEARANCE_PS:
            sys.exit(f'gen {name}: a port 0 frame at {frame_start / PS_PER_US:.3f} us meets the RXC stop')
    settings['phy0_clock_stop'] = f'{stopped}:{running}'
    settings['late_copy_read'] = f'0x{RX0_READS["ring_drops_port0"]:03X}'

    # The first read times out, and the two after it find the bank owing
    # its copy and read 0 at once. The copy is dropped, so each later read
    # returns its own counter.
    def read(counter, value):
        return f'read 0x{RX0_READS[counter]:03X} 0x{value:08X} 0xFFFFFFFF'

    lines = [read('fcs_errors_port0', counts['fcs_errors_port0']),
             read('fcs_errors_port0', 0), read('ethertype_errors_port0', 0), read('ring_drops_port0', 0)]
    lines += [read(counter, counts[counter]) for counter in ('ethertype_errors_port0', 'fcs_errors_port0',
                                                              'ring_drops_port0')]
    insert_events(events, start, lines)
    print(f'gen {name}: RXC of port 0 stopped from {stopped / PS_PER_US:.3f} to {running / PS_PER_US:.3f} us, '
          f'COUNTER[12] {counts["fcs_errors_port0"]} and COUNTER[14] {counts["ethertype_errors_port0"]}', flush=True)


def step_counter_reads(result, frames, keepalive, error_bytes, config, slot_ps, first_scenario, index_of, steps,
                       end_ps):
    # Count the model's message outcomes up to each step, the keep-alives and
    # the receive MAC's drops before the read. A frame with RX_ER counts as an
    # FCS error of its port.
    outcomes = [(reason, index_of[(now.frame, now.slot)] - (first_scenario - 1))
                for reason, _, now, _ in result.control.log]
    reads = []
    for step in range(steps + 1):
        at = end_ps if step == steps else slot_ps[first_scenario - 1 + step] + int(STEP_READ_US * PS_PER_US)
        counts = Counter(reason for reason, seen in outcomes if seen <= step)
        spread = Counter()
        for start, port, frame_bytes in frames:
            if start >= at:
                continue
            if frame_bytes is keepalive:
                counts['other_type'] += 1
            elif (start, port) in error_bytes:
                counts[f'fcs_errors_port{port}'] += 1
            else:
                error = receive_frame(frame_bytes, config['ethertype'])[1]
                if error:
                    counts[f'{error}_errors_port{port}'] += 1
        reads.append((at, counts, spread))
    return reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('outdir')
    args = parser.parse_args()
    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    case = dict(CASES[args.case])

    # Load the scenario
    print(f'gen {args.case}: scenario {case["scenario"]}', flush=True)
    scenario = traffic.load(case['scenario'], **case.get('overrides', {}))
    if scenario.variant not in ('A', 'B'):
        sys.exit(f'gen {args.case}: unknown variant {scenario.variant}')
    config = scenario.config
    slots = config['slots']

    # Lay out the timer slots
    warmup = TIMING['warmup_slots']
    first_scenario = warmup + 1
    timer_slots = first_scenario + slots + TIMING['tail_slots']
    timer_start = previous_slot(scenario.start, warmup + 1)
    first_sync = TIMING['first_sync_ps']
    slot_ps = [first_sync + k * SLOT_PS for k in range(timer_slots)]
    slot_ps = stepped_slots(case, slot_ps, first_scenario)
    settings = {}
    slot_ps = grid_edges(args.case, case, first_sync, timer_slots, first_scenario, out, settings) or slot_ps
    end_ps = slot_ps[first_scenario + slots - 1] + 1000 * PS_PER_US

    times = [timer_start]
    for _ in range(timer_slots - 1):
        times.append(next_slot(times[-1]))
    index_of = {(t.frame, t.slot): k for k, t in enumerate(times)}

    # Place the DU frames of every step; step i carries the message for slot i
    deliveries = []
    for step, batch in enumerate(scenario.messages):
        for arrival, port, frame_bytes in batch:
            deliveries.append([step, arrival, port, frame_bytes])
    keepalive = keepalive_frame(config)
    keep_times = [int(TIMING['startup_keepalive_us'] * PS_PER_US)]
    keep_times += [t + int(TIMING['keepalive_us'] * PS_PER_US) for t in slot_ps]
    keep_ports = {port: list(keep_times) for port in range(2)}
    events = []
    extra_reads = []
    adjust = Counter()
    optional_slots = set(case.get('optional_slots', ()))
    absent_slots = set()

    # Stop one side's forwarded clock so that the loss lands in a CP
    outage = case.get('outage')
    if outage:
        k = first_scenario + outage['slot']
        start = reader_time(slot_ps[k], outage['sample']) - outage.get('declare_cycles', DECLARE_CYCLES) * CYCLE_PS
        name = 'lr'[outage['side']]
        settings[f'outage_{name}'] = f'{int(start)}:{int(start + outage["us"] * PS_PER_US)}'
        scenario.link_events.append({'side': outage['side'], 'drop_slot': outage['slot'],
                                     'drop_sample': outage['sample'],
                                     'rejoin_slot': outage.get('rejoin_slot', outage['slot'] + 1)})
        print(f'gen {args.case}: link {name.upper()} stops at {start / PS_PER_US:.3f} us '
              f'for {outage["us"]} us', flush=True)

    # Hold one domain in soft reset for one register write or longer
    reset = case.get('reset')
    if reset:
        k = first_scenario + reset['slot']
        domain = reset['domain']
        bit = 1 << DOMAIN_BITS[domain]
        if 'sample' in reset:
            at = reader_time(slot_ps[k], reset['sample']) - WRITE_PS - 0.1 * PS_PER_US
        else:
            at = slot_ps[k] + reset['us'] * PS_PER_US
        at = int(at)
        settings['reset_domain'] = domain
        settings['reset_ps'] = at
        if reset.get('first_cycle', True):
            settings['first_cycle_path'], settings['first_cycle_taken'] = FIRST_CYCLE[domain]
        events += [f'at {at}', f'write 0x010 0x{bit:08X}']
        if 'hold_us' in reset:
            events.append(f'at {int(at + reset["hold_us"] * PS_PER_US)}')
        if reset.get('release_at_edge'):
            events.append(f'at {slot_ps[k + 1] - DATAPATH_RELEASE_PS:.3f}')

        # Clear the bit so that the release, 2.775 us after this write starts,
        # falls on a record word of the estimator's pass
        if 'clear_us' in reset:
            events.append(f'at {slot_ps[k] + reset["clear_us"] * PS_PER_US:.3f}')
        events.append('write 0x010 0x00000000')

        # Read the domain's state at once; a link side is still down then
        if domain in ('link_l', 'link_r'):
            side = DOMAIN_BITS[domain]
            events.append(f'read 0x{0x084 + 0x20 * side:03X} 0x00000000 0x00000007')
            settings['first_cycle_detail'] = 2
        else:
            events.append(f'read 0x014 0x00000000 0x{bit:08X}')
        index = reset['slot']
        if domain in ('link_l', 'link_r'):
            scenario.link_events.append({'side': side, 'drop_slot': index, 'drop_sample': reset['sample'],
                                         'rejoin_slot': index + 1})
        elif domain == 'datapath':
            # The timer stays stopped until the next slot_sync edge
            if reset.get('release_at_edge'):
                events += ['if taken read 0x024 0x80000000 0x80000000',
                           'if refused read 0x024 0x00000000 0x80000000']
            else:
                events.append('read 0x024 0x00000000 0x80000000')
            case['skipped_slots'] = (index,)
            optional_slots.add(index - 1)
            absent_slots.update({index, index + 1})
            settings['cut_window'] = f'{int(at - 12 * PS_PER_US)}:{int(at + WRITE_PS + 0.1 * PS_PER_US)}'

            # The message for the next slot is accepted before the reset, and
            # its tags are cleared by it. It arrives early in the slot, because
            # control may parse a message up to 100 us after its last frame.
            for delivery in deliveries:
                if delivery[0] == index + 1:
                    delivery.append('rtl_only')
            adjust['accepted'] += 1
            adjust['duplicate'] += len({d[2] for d in deliveries if d[0] == index + 1}) - 1

            # Raise slot_sync in the first cycle after the release. Either
            # outcome is legal, so the slots after it are checked per outcome.
            if reset.get('release_at_edge'):
                settings['sync_at_release'] = k + 1
                case['refused'] = index
        elif domain == 'solver':
            if reset['us'] > SOLVER_CUT_US[slot_mode(scenario, index)]:
                case['dropped_slots'] = (index,)
                case['covariance_reset'] = index + 1
                case['deadline_drops'] = 1
            else:
                case['covariance_reset'] = index
                case['deadline_drops'] = 0
        elif domain == 'tx':
            optional_slots.add(index)
            settings['cut_window'] = f'{int(at - 12 * PS_PER_US)}:{int(at + WRITE_PS + 0.1 * PS_PER_US)}'
        elif domain in ('rx0', 'rx1'):
            # The reset cuts fragment 1, so fragments 0 and 1 are abandoned.
            # Fragment 2 starts in the first receive cycle after the reset and
            # fragment 3 follows later, all of the message that arrives in the
            # reset slot.
            port = DOMAIN_BITS[domain] - DOMAIN_BITS['rx0']
            fragments = [d for d in deliveries if d[0] == index + 1 and d[2] == port]
            for d in deliveries:
                if d[0] == index + 1 and d[2] == 1 - port:
                    d[1] += 100.0
            adjust['dropped_fragments'] += 1
            if 'cut_fragment' in reset:
                # Set and clear the reset within one fragment, which is ignored
                for d in fragments[:reset['cut_fragment'] + 1]:
                    d.append('rtl_only')
            else:
                for d in fragments[:2]:
                    d.append('rtl_only')
                fragments[2].append('release')
                fragments[3][1] = reset['us'] + 50.0
                settings[f'release_frame_{domain}'] = fragments[2][3].hex()

    join_offset(args.case, case, scenario, events, extra_reads, settings)

    # Run the case's MDIO or transceiver SPI program in mid-traffic
    mdio_expected = []
    spi_expected = ([], [])
    if 'mdio' in case:
        at = slot_ps[first_scenario + case['mdio']['slot']] + case['mdio']['us'] * PS_PER_US
        insert_events(events, at, mdio_program(mdio_expected))
        print(f'gen {args.case}: {len(mdio_expected)} MDIO transactions from {at / PS_PER_US:.1f} us', flush=True)
        settings['phy_setup_state'] = ','.join(f'{register}:{value:04X}:{mask:04X}'
                                               for register, value, mask in PHY_SETUP_STATE)
    spi = case.get('spi')
    if spi:
        for side in range(2):
            spi_expected[side].extend(TRAIN_WORDS)
        at = slot_ps[first_scenario + spi['slot']] + spi['us'] * PS_PER_US
        insert_events(events, at, spi_program(case, spi_expected))
        if 'cut' in spi:
            reset_at = settings['reset_ps']
            start_at, start, after = spi_cut_program(case, reset_at, spi_expected)
            insert_events(events, start_at, start)
            insert_events(events, reset_at + 20 * PS_PER_US, after)
            settings['spi_cut'] = spi['cut']
            extra_reads.append((SPI_BASES[spi['cut']] + 0x04, 0x04, 0x07))
            print(f'gen {args.case}: link {"LR"[spi["cut"]]} SPI read started {(reset_at - start_at) / PS_PER_US:.1f} '
                  f'us before its soft reset write', flush=True)
        with open(out / 'spi_expected.txt', 'w') as handle:
            for side in range(2):
                for kind, address, value in spi_expected[side]:
                    handle.write(f'{"LR"[side]} {kind} 0x{address:02X} 0x{value:02X}\n')
        settings['spi_expected'] = 'spi_expected.txt'
    with open(out / 'mdio_expected.txt', 'w') as handle:
        handle.write(''.join(line + '\n' for line in mdio_expected))
    settings['mdio_phys'] = ','.join(str(phy) for phy in MDIO_PHYS)

    # Variant B sends a symbol as soon as its FFT ends, so frames of the slot
    # that a datapath reset cuts may leave before it
    if reset and reset['domain'] == 'datapath' and scenario.variant == 'B':
        case['skipped_slots'] = ()
        absent_slots.discard(reset['slot'])
        optional_slots.add(reset['slot'])

    # Pull rst_n low or stop ref_clk, which drops the PLL's lock, for a while.
    # Then bring the unit up again from control's first cycle, reading
    # SCRATCH back at its reset value.
    board = case.get('board_reset')
    if board:
        k = first_scenario + board['slot']
        index = board['slot']
        at = slot_ps[k] + int(board['us'] * PS_PER_US)
        settings[board.get('pin', 'board_reset')] = f'{at}:{at + int(board["low_us"] * PS_PER_US)}'
        settings['reset_domain'] = 'control'
        settings['reset_ps'] = at
        settings['first_cycle_path'], settings['first_cycle_taken'] = FIRST_CYCLE['control']
        settings['cut_window'] = f'{at - 12 * PS_PER_US}:{at + 1 * PS_PER_US}'
        events += [f'at {at - 20 * PS_PER_US}', 'write 0x008 0x5A5A0001', 'read 0x008 0x5A5A0001 0xFFFFFFFF']
        if 'transfer_us' in board:
            # Start a read whose CS_N falls during the reset, so that control
            # leaves reset while SCK is low before cycle 4. The address nibbles
            # from there spell a read command (0x0B), which a slave that took
            # the tail of the transfer would serve, driving IO. It must be
            # ignored, so IO stays with the pull-ups.
            events += [f'at {at + int(board["transfer_us"] * PS_PER_US)}', 'read 0x00B 0xFFFFFFFF 0xFFFFFFFF']
        else:
            events += ['after control', 'read 0x008 0x00000000 0xFFFFFFFF', 'read 0x010 0x00000004 0x0000007F']
        events += register_program(scenario, times[k + 1], slot_ps[k + 1] + 300 * PS_PER_US,
                                   ext_cp=slot_mode(scenario, index + 1))

        # The timer restarts at the next edge. The message for the slot after
        # the reset arrives while it is stopped, and smoothing starts afresh.
        case['skipped_slots'] = (index,)
        case['covariance_reset'] = index + 2
        optional_slots.add(index - 1)
        absent_slots.update({index, index + 1})
        for delivery in deliveries:
            if delivery[0] == index + 1:
                delivery.append('rtl_only')

    # Lose port 0, silent with its PHY up or link down by in-band status
    loss = case.get('port0')
    if loss:
        k = first_scenario + loss['slot']
        lost_from = slot_ps[k] + int(loss.get('us', 0.0) * PS_PER_US)
        settings['failover'] = 1
        if loss['loss'] == 'down':
            settings['phy0_down_ps'] = lost_from
        extra_reads += [(0x140, 0x41 if loss['loss'] == 'silent' else 0x11, 0x71),
                        (0x24C, 1, 0xFFFFFFFF), (0x114, 0x20, 0x20)]
        port0_gap = (lost_from, float('inf'))
    elif 'port0_fault' in case:
        port0_gap = port0_fault(args.case, case, scenario, slot_ps, first_scenario, settings, events, extra_reads)
    else:
        port0_gap = None
        extra_reads += [(0x140, 0, 0x71), (0x24C, 0, 0xFFFFFFFF), (0x114, 0, 0x20)]

    # Take port 0's link down in variant B, which never fails over. Its frames
    # keep leaving. A copy due on port 0 after the loss is lost. A message sent
    # on port 0 alone is lost too, and the DU sends the messages from a later
    # slot on port 1. A slot left with no copy sends nothing.
    down = case.get('port_down')
    if down:
        k = first_scenario + down['slot']
        down_from = slot_ps[k] + int(down['us'] * PS_PER_US)
        settings['phy0_down_ps'] = down_from
        kept = []
        for step in sorted({d[0] for d in deliveries}):
            batch = [d for d in deliveries if d[0] == step]
            start = slot_ps[first_scenario - 1 + step] + min(d[1] for d in batch) * PS_PER_US
            end = start + sum(wire_time_bytes(d[3]) for d in batch if d[2] == 0) * BYTE_PS
            if start < down_from < end:
                sys.exit(f'gen {args.case}: the message for slot {step} on port 0 meets the link loss')
            both = {d[2] for d in batch} == {0, 1}
            for delivery in batch:
                if delivery[2] == 0 and start >= down_from:
                    if both or step < down['moved_from_slot']:
                        continue
                    delivery[2] = 1
                kept.append(delivery)
            if not any(d in kept for d in batch) and step < slots:
                case['silent_slots'] = tuple(case.get('silent_slots', ())) + (step,)
        deliveries[:] = kept
        keep_ports[0] = [start for start in keep_ports[0] if start < down_from]
        extra_reads += [(0x114, 0x00, 0x01), (0x134, 0x01, 0x01)]
        print(f'gen {args.case}: port 0 link down from {down_from / PS_PER_US:.3f} us, only port 1 copies from '
              f'then on, silent slots {list(case.get("silent_slots", ()))}', flush=True)

    review_schedule(args.case, case, scenario, deliveries, settings, slot_ps, first_scenario)
    planned_schedule(args.case, case, deliveries, settings, events, extra_reads, adjust, slot_ps, times,
                     first_scenario, absent_slots, optional_slots)

    step_symbols(args.case, case, scenario, slot_ps, first_scenario, absent_slots)
    grid_schedule(args.case, case, scenario, deliveries, settings, events, adjust, slot_ps, times, first_scenario,
                  absent_slots, first_sync)
    planned_b_schedule(args.case, case, scenario, deliveries, keep_ports, settings, events, adjust, slot_ps,
                       first_scenario)
    insert_rx_faults(args.case, case, scenario, deliveries)

    # Complete the messages 3 us and 199 us into their slots in turn, which
    # leaves 696 us between good frames on port 0, the longest legal silence
    if case.get('schedule') == 'worst':
        keep_ports = {port: keep_times[:2] for port in range(2)}
        by_step = {}
        for delivery in deliveries:
            by_step.setdefault(delivery[0], []).append(delivery)
        for step in range(timer_slots - first_scenario + 1):
            k = first_scenario - 1 + step
            done_us = 3.0 if step % 2 == 0 else 199.0
            batch = by_step.get(step)
            if not batch:
                batch = [[step, done_us, port, keepalive, 'keepalive'] for port in range(2)]
                deliveries += batch
            for delivery in batch:
                wire = wire_time_bytes(delivery[3]) * BYTE_PS
                delivery[1] = done_us
                delivery.append(('end', slot_ps[k] + int(done_us * PS_PER_US) - wire))
        settings['longest_silence_us'] = 500.0 - 3.0 + 199.0

    cp_mode_writes(args.case, scenario, events, slot_ps, first_scenario)
    setting_writes(args.case, case, scenario, events, slot_ps, first_scenario, settings)

    # Schedule the DU frames, serialized per port. The DU sends nothing on
    # port 0 while it is lost.
    busy_until = [0, 0]
    frames = []
    error_bytes = {}
    model_batches = [[] for _ in scenario.messages]
    for delivery in sorted(deliveries, key=lambda d: (d[0], d[1], d[2])):
        step, arrival, port, frame_bytes = delivery[:4]
        flags = delivery[4:]
        k = first_scenario - 1 + step
        start = max(slot_ps[k] + int(arrival * PS_PER_US), busy_until[port])
        for flag in flags:
            if isinstance(flag, tuple) and flag[0] == 'end':
                start = flag[1]
        end = start + wire_time_bytes(frame_bytes) * BYTE_PS
        if port0_gap and port == 0 and end > port0_gap[0] and start < port0_gap[1]:
            continue
        if 'keepalive' not in flags and 'rtl_only' not in flags and step < len(model_batches):
            model_batches[step].append((min(arrival, 499.0), port, frame_bytes))
        if 'release' in flags:
            continue
        frames.append((start, port, frame_bytes))
        for flag in flags:
            if isinstance(flag, tuple) and flag[0] == 'rx_er':
                error_bytes[(start, port)] = flag[1]
        busy_until[port] = end
    for port in range(2):
        for start in keep_ports[port]:
            if port0_gap and port == 0 and port0_gap[0] <= start < port0_gap[1]:
                continue
            clash = any(p == port and s <= start < s + wire_time_bytes(f) * BYTE_PS
                        for s, p, f in frames)
            if clash:
                sys.exit(f'gen {args.case}: keep-alive at {start} ps meets a DU frame')
            frames.append((start, port, keepalive))
    frames.sort(key=lambda item: (item[0], item[1]))
    with open(out / 'du_frames.txt', 'w') as handle:
        for start, port, frame_bytes in frames:
            error = error_bytes.get((start, port))
            handle.write(f'{start} {port} {frame_bytes.hex()}' + ('' if error is None else f' {error}') + '\n')
    print(f'gen {args.case}: {len(frames)} DU frames with keep-alives', flush=True)

    if 'rx0_clock_stop' in case:
        rx0_clock_stop(args.case, case, slot_ps, first_scenario, settings, events, frames, config)

    # Note the end of the last good frame on port 0 before a silence
    if loss:
        if loss['loss'] == 'silent':
            ends = [s + (wire_time_bytes(f) - 12) * BYTE_PS for s, p, f in frames if p == 0]
            settings['port0_loss_ps'] = int(max(ends))
        else:
            settings['port0_loss_ps'] = lost_from

    # Run the model on the frames it would take
    for batch in model_batches:
        batch.sort(key=lambda item: (item[0], item[1]))
    scenario.messages = model_batches
    result = run_model(scenario, case)
    refused = run_refused(scenario, case, model_batches) if 'refused' in case else None
    print(f'gen {args.case}: {slots} slots, {len(result.ports[0])} frames on port 0, '
          f'{len(result.ports[1])} on port 1', flush=True)

    # Check variant B's frames, latency and load in the model alone
    if scenario.variant == 'B':
        problems = check_variant_b(args.case, scenario, case, result,
                                   [t / PS_PER_US for t in slot_ps], index_of, settings)
        for problem in problems:
            print(f'gen {args.case}: FAIL {problem}', flush=True)
        if problems:
            sys.exit(f'gen {args.case}: the model frames fail {len(problems)} checks')
    if 'discarded' in case:
        discard_symbol(args.case, case, result, index_of, first_scenario)
    step_reads(args.case, case, scenario, result, events, slot_ps, first_scenario)
    grid_reads(args.case, case, scenario, result, events, slot_ps, first_scenario)

    # Write the lane words of each side, zeros outside the scenario
    for side, name in enumerate('lr'):
        words = np.zeros((timer_slots, SLOT_SAMPLES, 9), dtype='<u2')
        zeros = np.zeros((8, SLOT_SAMPLES, 2), dtype=np.int64)
        for k in range(timer_slots):
            i = k - first_scenario
            samples = scenario.samples[i] if 0 <= i < slots else zeros
            words[k] = slot_words(samples, side).T
        marked_words(case, words)
        words.tofile(out / f'lanes_{name}.bin')
    print(f'gen {args.case}: lane words for {timer_slots} slots per side', flush=True)

    # Write the expected frames with their slot and symbol, marking those that may be missing
    last_frames = {}
    for port in range(2):
        with open(out / f'expected_port{port}.txt', 'w') as handle:
            n = 0
            for frame_bytes, outcome in outcome_frames(result, refused, case, port, index_of, first_scenario):
                fields = parse_payload(frame_bytes[14:-4])
                k = index_of[(fields['frame'], fields['slot'])]
                i = k - first_scenario
                if i in absent_slots or fields['sym'] in case.get('unsent', {}).get(i, ()):
                    continue
                mark = ' optional' if i in optional_slots else ''
                mark = f' {outcome}' if outcome else mark
                handle.write(f'{k} {fields["sym"]} {frame_bytes.hex()}{mark}\n')
                if not mark or outcome:
                    last_frames[(port, k, fields['sym'], outcome or 'any')] = n
                n += 1

    # Write the last sample of every sent data symbol, and the outcome it needs
    with open(out / 'symbols.txt', 'w') as handle:
        for (port, k, sym, outcome), n in sorted(last_frames.items()):
            # Time no symbol whose samples a transceiver sent on another slot's boundary
            if k - first_scenario >= case.get('unlatched_from', timer_slots):
                continue
            last_sample = symbol_end_sample(sym, slot_mode(scenario, k - first_scenario)) - 1
            handle.write(f'{port} {k} {sym} {last_sample} {n} {outcome}\n')

    # Count the model's link events and the keep-alives in the counters
    check_ps = slot_ps[first_scenario - 1] + 300 * PS_PER_US
    count_ps = slot_ps[first_scenario + slots - 1] + 450 * PS_PER_US
    counters = Counter(result.counters)
    counters.update(adjust)
    counters['other_type'] += sum(
        1 for start, _, frame_bytes in frames if frame_bytes is keepalive and start < count_ps)

    # Count the frames with RX_ER, which the model never receives
    for start, port in error_bytes:
        if start < count_ps:
            counters[f'fcs_errors_port{port}'] += 1
    link_counts = [counters['side_L_lost'], 1 + counters['side_L_joined'],
                   counters['side_R_lost'], 1 + counters['side_R_joined'], 0]
    if board:
        counters, link_counts = board_counters(result, case, frames, keepalive, settings, count_ps)

    # Check the variant A outcome counters in the new cases
    if args.case not in ('short_a', 'three_slots_a', 'frame_wrap_a'):
        extra_reads.append((0x248, counters['cov_skipped'], 0xFFFFFFFF))
        if 'deadline_drops' in case:
            extra_reads.append((0x244, case['deadline_drops'], 0xFFFFFFFF))
    else:
        extra_reads = []

    # Check variant B's own counters: no reorder overrun, and as many slots
    # failing the beam 1 tag check as slots without tables. The timer slots
    # ahead of the scenario have no message either.
    if scenario.variant == 'B':
        extra_reads = [read for read in extra_reads if read[0] not in (0x244, 0x248)]
        extra_reads.insert(0, (0x244, 0, 0xFFFFFFFF))
        if not board and not (reset and reset['domain'] == 'datapath'):
            missing = first_scenario + counters['missing_tables']
            extra_reads[:0] = [(0x240, missing, 0xFFFFFFFF), (0x248, missing, 0xFFFFFFFF)]

    planned_b_reads(case, scenario, extra_reads)
    grid_counts(case, scenario, counters, link_counts, extra_reads)

    # Read the message and receive counters after every step. The last read
    # must agree with the model's counters at the end.
    spread = None
    if case.get('step_counters'):
        reads = step_counter_reads(result, frames, keepalive, error_bytes, config, slot_ps, first_scenario, index_of,
                                   slots, count_ps)
        for at, step_counts, step_spread in reads[:-1]:
            insert_events(events, at, [f'read 0x{address:03X} {choices(step_counts.get(name, 0), step_spread[name])} '
                                       f'0xFFFFFFFF' for address, name in MESSAGE_COUNTERS])
        _, last_counts, spread = reads[-1]
        differ = [name for _, name in MESSAGE_COUNTERS if last_counts.get(name, 0) != counters.get(name, 0)]
        if differ:
            sys.exit(f'gen {args.case}: step counts end away from the model at {differ}')
        print(f'gen {args.case}: message and receive counters read in {len(reads) - 1} steps', flush=True)
    review_checks(args.case, case, scenario, result, out, frames, settings, times, first_scenario, link_counts,
                  extra_reads)

    link_health.plan(args.case, case, scenario, settings, events, extra_reads, slot_ps, first_scenario, count_ps,
                     insert_events, reader_time)

    meter_plan.plan(args.case, case, scenario, result, settings, events, slot_ps, first_scenario, timer_slots, out,
                    insert_events, reader_time, slot_mode, WRITE_PS)

    # Write the register program
    joined = tuple(case.get('never_joins') != side for side in range(2))
    early, reset_value = [], 0x300
    if case.get('port0_fault', {}).get('kind') == 'power_on_down':
        early.append('read 0x140 0x00000000 0x00000071')
    if case.get('port0_fault', {}).get('kind') == 'power_on_no_clock':
        reset_value |= NO_CLOCK_RESET_STATUS
    if case.get('build_read'):
        early.append(f'read 0x00C 0x{BUILD_SIMULATED:08X} 0xFFFFFFFF')
    early += offset_writes(args.case, case)
    program = register_program(scenario, timer_start, check_ps, joined, early=early, reset_value=reset_value) + events
    program += counter_program(counters, count_ps, link_counts, extra_reads, spread)
    if refused:
        program = per_outcome(program, refused_program(refused, adjust, frames, keepalive, count_ps, extra_reads,
                                                       counter_program, link_counts), len(program))
    meter_plan.check_program(args.case, case, program, TIMING['qspi_start_ps'])
    with open(out / 'registers.txt', 'w') as handle:
        handle.write('\n'.join(program) + '\n')

    # Write the timeline and link settings
    settings.update({
        'case': args.case,
        'variant': scenario.variant,
        'rst_release_ps': TIMING['rst_release_ps'],
        'qspi_start_ps': TIMING['qspi_start_ps'],
        'first_sync_ps': first_sync,
        'slot_ps': SLOT_PS,
        'timer_slots': timer_slots,
        'first_scenario_slot': first_scenario,
        'scenario_slots': slots,
        'end_ps': end_ps,
        'train_on': TRAIN_ON,
        'train_off': TRAIN_OFF,
        'eye': EYE_DEFAULT,
        'plusargs': ','.join(eye_windows()),
    })
    link_health.open_windows(settings)
    settings.update(LATENCY_BUDGETS)
    settings.update(LIMITS)
    if case.get('frame_report'):
        settings['frame_report'] = 1
    if len(set(scenario.modes)) > 1:
        settings['ext_slots'] = ','.join(str(k) for k in range(timer_slots)
                                         if slot_mode(scenario, k - first_scenario))
    for side, link in enumerate(LINKS):
        link = dict(link, **case.get('links', {}).get(side, {}))
        name = 'lr'[side]
        settings[f'link_{name}_ppm'] = link['ppm']
        settings[f'link_{name}_wander_ps'] = link['wander_ps']
        settings[f'link_{name}_wander_period_ps'] = int(link['wander_period_us'] * PS_PER_US)
        settings[f'link_{name}_delay_ps'] = link['delay_ps']
        settings[f'link_{name}_skew'] = ','.join(str(s) for s in link['skew_bits'])
    for port, ppm in enumerate(PHY_PPM):
        settings[f'phy{port}_ppm'] = ppm
    with open(out / 'timeline.txt', 'w') as handle:
        for key, value in settings.items():
            handle.write(f'{key} {value}\n')
    print(f'gen {args.case}: timer starts at frame {timer_start.frame} slot {timer_start.slot}, '
          f'scenario from timer slot {first_scenario}, end at {end_ps / PS_PER_US:.1f} us',
          flush=True)


if __name__ == '__main__':
    main()
