# Bit-exact chain of both variants

from dataclasses import dataclass, field

import numpy as np

from .beam import beams
from .combiner import combine, port_order
from .control import Control
from .equalizer import equalize
from .estimator import estimate
from .ethernet import ethernet_frame, receive_frame
from .fft import fft2048, to_natural
from .framing import compress_stream, symbol_frames
from .frontend import remove_cp, shift_gain
from .link import side_paths
from .message import empty_tables
from .meter import SideMeter, symbol_totals
from .solver import CovarianceState, solve
from .timer import SLOT_SAMPLES, SlotTime, SymbolTag, dmrs_symbol, symbol_count


@dataclass
class ChainResult:
    variant: str
    ports: list = field(default_factory=lambda: [[], []])
    slots: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    control: Control = None
    meters: list = None


def run_variant_a(scenario, keep=True, warmup=0):
    return run(scenario, 'A', keep, warmup)


def run_variant_b(scenario, keep=True):
    return run(scenario, 'B', keep)


def previous_slot(time):
    absolute = (time.absolute - 1) % (1024 * 20)
    return SlotTime(absolute // 20, absolute % 20, 0, 0)


def link_events_for(scenario, index):
    # Drops and rejoins of scenario slot index, as (side, joined, sample)
    events = []
    for event in scenario.link_events:
        if event['drop_slot'] == index:
            events.append((event['side'], False, event.get('drop_sample', 0)))
        if event['rejoin_slot'] == index:
            events.append((event['side'], True, event.get('rejoin_sample', 0)))
    return events


# LINK_x_OFFSET that puts each side's marked sample at the data origin
DATA_ORIGIN_OFFSET = 64


def read_shifts(scenario, index, side, carried):
    # Samples by which the side's data lag the data origin, per sample of the
    # slot. A side whose LINK_x_OFFSET is 64 + k delivers its samples k
    # samples late from the join that takes the offset on.
    shifts = np.full(SLOT_SAMPLES, carried, dtype=np.int64)
    joins = [event for event in scenario.link_events
             if event['side'] == side and event['rejoin_slot'] == index and 'offset' in event]
    for event in sorted(joins, key=lambda event: event.get('rejoin_sample', 0)):
        shifts[event.get('rejoin_sample', 0):] = event['offset'] - DATA_ORIGIN_OFFSET
    return shifts


def side_samples(scenario, index, side, shifts):
    # Take each sample of one side from the transceiver's run of slots, zeros outside the scenario
    positions = index * SLOT_SAMPLES + np.arange(SLOT_SAMPLES) - shifts
    slots, places = np.divmod(positions, SLOT_SAMPLES)
    out = np.zeros((4, SLOT_SAMPLES, 2), dtype=np.int64)
    for k in np.unique(slots):
        if 0 <= k < len(scenario.samples):
            taken = slots == k
            out[:, taken] = np.asarray(scenario.samples[k], dtype=np.int64)[side_paths(side)][:, places[taken]]
    return out


def run(scenario, variant, keep=True, warmup=0):
    config = scenario.config
    result = ChainResult(variant)

    # Start the radio timer one slot early for the first message
    control = Control(previous_slot(scenario.start))
    covariance = CovarianceState(config['smoothing_shift'])
    sequence = [0, 0]
    meters = [SideMeter(), SideMeter()]
    shifts = [0, 0]

    for step in range(config['slots'] + 1):
        if step > 0:
            time = control.start_slot()
            for side, joined, sample in link_events_for(scenario, step - 1):
                control.link_event(side, joined, sample)

        # Pass DU frames through the receive MAC to control
        for arrival, port, frame_bytes in scenario.messages[step]:
            payload, error = receive_frame(frame_bytes, config['ethertype'])
            if error:
                control.counters[f'{error}_errors_port{port}'] += 1
                continue
            control.receive(port, payload, arrival)

        if step == 0:
            continue
        index = step - 1
        ext_cp = scenario.modes[index]
        nsym = symbol_count(ext_cp)
        dmrs = dmrs_symbol(ext_cp)

        # Feed each side from its own read offset, and zeros while it is not joined
        samples = np.array(scenario.samples[index], dtype=np.int64)
        for side in range(2):
            slot_shifts = read_shifts(scenario, index, side, shifts[side])
            if slot_shifts.any():
                samples[side_paths(side)] = side_samples(scenario, index, side, slot_shifts)
            shifts[side] = int(slot_shifts[-1])
            mask = control.joined_mask(side, SLOT_SAMPLES)
            samples[side_paths(side)] *= mask[None, :, None]

        # Tables by the bank carried with the slot
        tables, refs = control.tables_for(time)
        if tables is None:
            tables = empty_tables(time.frame, time.slot)
        alloc_map = tables.alloc_map
        skip = control.skip_cov(ext_cp)
        tags = [SymbolTag(time.frame, time.slot, j, time.bank3, time.bank2, ext_cp,
                          j == dmrs, skip, control.lost(0, j, ext_cp), control.lost(1, j, ext_cp))
                for j in range(nsym)]

        # Front end and FFT, with the slot's own gains
        symbols = remove_cp(samples, ext_cp)
        z = shift_gain(symbols, scenario.gains[index])
        record = dict(index=index, time=time, ext_cp=ext_cp, tags=tags, alloc_map=alloc_map.copy(),
                      tables=tables, refs=refs, skip_cov=skip, samples=samples)
        measure_slot(record, symbols, meters, config)

        # Take the slot's smoothing shift from its first covariance record
        covariance.set_shift(scenario.smoothing[index])

        # Only the DMRS symbol of a warm-up slot is processed, to settle the smoothing quickly
        if index < warmup:
            natural = to_natural(fft2048(z[dmrs:dmrs + 1]))
            run_warmup(record, natural[0], tables, refs, covariance)
            result.slots.append(record)
            control.end_slot(ext_cp)
            continue

        spectrum = fft2048(z)
        natural = to_natural(spectrum)
        if keep:
            record.update(frontend=z, fft=spectrum)

        if variant == 'A':
            run_slot_a(record, natural, tables, refs, covariance, dmrs, nsym)
        else:
            run_slot_b(record, natural, tables, nsym)

        # Compress and frame every sent symbol
        record['compressed'] = {}
        for j, streams_by_port in record['outputs'].items():
            for port, streams in streams_by_port.items():
                compressed = [compress_stream(streams[s]) for s in range(2)]
                record['compressed'][(j, port)] = compressed
                payloads = symbol_frames(variant, port, tags[j], streams, alloc_map,
                                         sequence[port], compressed)
                sequence[port] = (sequence[port] + len(payloads)) & 0xFFFF
                for payload in payloads:
                    result.ports[port].append(ethernet_frame(
                        config['du_mac'], config['unit_mac'], config['ethertype'], payload))
        result.slots.append(record)
        control.end_slot(ext_cp)

    result.counters = dict(control.counters)
    result.control = control
    result.meters = meters
    return result


def measure_slot(record, symbols, meters, config):
    # Meter the useful samples before rotation and gain
    energy, overloads = symbol_totals(symbols, config['meter_threshold'])
    record['meter'] = []
    record['meter_readings'] = []
    for j, tag in enumerate(record['tags']):
        totals = {}
        for side in range(2):
            paths = side_paths(side)
            # The chain never realigns, so no symbol is cut and the lost bit decides
            measured = not (tag.lost_l, tag.lost_r)[side]
            totals[side] = dict(energy=[int(e) for e in energy[j, paths]],
                                overloads=[int(o) for o in overloads[j, paths]],
                                measured=measured)
            meters[side].symbol_end(totals[side]['energy'], totals[side]['overloads'],
                                    measured, config['meter_shift'])
        record['meter'].append(totals)
        record['meter_readings'].append({side: meters[side].readings() for side in range(2)})


def run_warmup(record, natural, tables, refs, covariance):
    record.update(outputs={}, warmup=True)
    if refs is None:
        return
    combined = combine(natural, tables.alloc_map, tables.w0)
    for rb, h, r_new in estimate(combined, refs, tables.alloc_map):
        signature = int(tables.signature[tables.alloc_map[rb]])
        covariance.select(rb, r_new, signature, record['skip_cov'])


def run_slot_a(record, natural, tables, refs, covariance, dmrs, nsym):
    alloc_map = tables.alloc_map
    combined = [combine(natural[j], alloc_map, tables.w0) for j in range(nsym)]
    record['combined'] = combined
    record['port_order'] = port_order(alloc_map)
    record['outputs'] = {}
    if not np.any(alloc_map >= 0):
        return
    if refs is None:
        record['dropped'] = True
        return

    # Estimate on the DMRS symbol, then smooth and solve per RB
    records = estimate(combined[dmrs], refs, alloc_map)
    used, weights = {}, {}
    for rb, h, r_new in records:
        signature = int(tables.signature[alloc_map[rb]])
        used[rb] = covariance.select(rb, r_new, signature, record['skip_cov'])
        weights[rb] = solve(h, used[rb])
    record.update(records=records, covariance=used, weights=weights)

    # Equalize the data symbols of the same slot
    equalized = {}
    for j in range(nsym):
        if j == dmrs:
            continue
        equalized[j] = equalize(combined[j], weights, alloc_map)
        record['outputs'][j] = {0: equalized[j]}
    record['equalized'] = equalized


def run_slot_b(record, natural, tables, nsym):
    alloc_map = tables.alloc_map
    record['outputs'] = {}
    if not np.any(alloc_map >= 0):
        record['beams'] = {}
        return

    # Both beams of both polarizations, every symbol
    formed = {j: beams(natural[j], alloc_map, tables.w0, tables.w1) for j in range(nsym)}
    record['beams'] = formed
    for j, values in formed.items():
        record['outputs'][j] = {0: values[0:2], 1: values[2:4]}
