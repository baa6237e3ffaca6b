# Test traffic and scenarios

import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .combiner import path_of, sc_to_bin
from .ethernet import ETHERTYPE, ethernet_frame
from .message import MAX_FRAGMENT_BODY, encode_message
from .timer import SlotTime, dmrs_symbol, next_slot, symbol_count

NFFT = 2048
NSC = 1200
SUBCARRIER_HZ = 15e3
ZC_LENGTH = 1193
CASES = Path(__file__).resolve().parents[2] / 'tests' / 'cases'

DEFAULTS = {
    'seed': 1,
    'slots': 4,
    'ext_cp': False,
    'start_frame': 0,
    'start_slot': 0,
    'snr_db': 20.0,
    'backoff_db': 15.0,
    'gains': [16384] * 8,
    'smoothing_shift': 3,
    'modulation': 'qpsk',
    'channel_varies': False,
    'du_mac': '02:00:00:00:00:01',
    'unit_mac': '02:00:00:00:00:10',
    'ethertype': ETHERTYPE,
    'settle_slots': 0,

    # Power in dB added to each path, and each path's I and Q clipped to [-clip - 1, clip]
    'path_offset_db': [0.0] * 8,
    'path_clip': [32767] * 8,

    # Meter settings of the chain's record
    'meter_threshold': 0x7FFF,
    'meter_shift': 4,
}

UE_DEFAULTS = {
    'angle_deg': 0.0,
    'beam_deg': None,
    'beam1_offset_deg': 30.0,
    'clusters': 4,
    'angle_spread_deg': 8.0,
    'delay_spread_ns': 300.0,
    'xpd_db': 8.0,
    'root': 25,
    'power_db': 0.0,
    'slots': None,
}

INTERFERER_DEFAULTS = {
    'sir_db': 6.0,
    'angle_deg': 40.0,
    'clusters': 3,
    'angle_spread_deg': 5.0,
    'delay_spread_ns': 500.0,
    'xpd_db': 8.0,
    'root': 71,
}

MESSAGE_DEFAULTS = {
    'arrival_us': 100.0,
    'ports': None,
    'fragment_bytes': MAX_FRAGMENT_BODY,
}

SLOT_RULE_KEYS = {'slot', 'omit', 'target_offset', 'delivery_offset', 'malformed',
                  'omit_fragments', 'fcs_errors', 'fault_ports', 'port1_delay_us',
                  'arrival_us', 'ports', 'fragment_bytes', 'truncate_bytes', 'length_short',
                  'trailing_bytes', 'message_type', 'other_type_after', 'first_rb', 'repeat',
                  'truncate_fragment', 'body_byte', 'header_byte'}
LINK_LOSS_KEYS = {'side', 'drop_slot', 'drop_sample', 'rejoin_slot', 'rejoin_sample', 'offset'}
CP_CHANGE_KEYS = {'slot', 'ext_cp'}
GAIN_CHANGE_KEYS = {'slot', 'gains'}
SMOOTHING_CHANGE_KEYS = {'slot', 'smoothing_shift'}


@dataclass
class Scenario:
    name: str
    variant: str
    config: dict
    ues: list
    interferer: dict
    start: SlotTime
    samples: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    allocations: list = field(default_factory=list)
    refs: list = field(default_factory=list)
    messages: list = field(default_factory=list)
    channels: list = field(default_factory=list)
    link_events: list = field(default_factory=list)
    modes: list = field(default_factory=list)
    gains: list = field(default_factory=list)
    smoothing: list = field(default_factory=list)


def load(path_or_name, **overrides):
    path = Path(path_or_name)
    if not path.suffix:
        path = CASES / f'{path_or_name}.toml'
    with open(path, 'rb') as handle:
        raw = tomllib.load(handle)
    raw.update(overrides)
    return generate(raw, name=path.stem)


# Reference sequences

def base_sequence(root):
    # Zadoff-Chu phases, cyclically extended to 1200 subcarriers
    k = np.arange(NSC) % ZC_LENGTH
    return np.exp(-1j * np.pi * root * k * (k + 1) / ZC_LENGTH)


def quantize_reference(values):
    # 8 bits per part, 128 meaning unity, clipped symmetric so r1 stays in range
    parts = np.stack([values.real, values.imag], axis=-1) * 128
    return np.clip(np.round(parts), -127, 127).astype(np.int64)


def layer_references(root):
    r0 = quantize_reference(base_sequence(root))
    sign = np.where(np.arange(NSC) % 2 == 0, 1, -1)[:, None]
    r1 = r0 * sign
    return np.stack([r0, r1], axis=1)


def to_complex(values):
    values = np.asarray(values)
    return values[..., 0] + 1j * values[..., 1]


# Channel

def column_response(angle_deg):
    return np.exp(1j * np.pi * np.arange(4) * np.sin(np.radians(angle_deg)))


def rb_channel(rng, spec, layers):
    # Per RB, column, polarization and layer, from a few delayed clusters
    frequencies = (12 * np.arange(100) + 6 - 600) * SUBCARRIER_HZ
    cross = 10 ** (-spec['xpd_db'] / 20)
    channel = np.zeros((100, 4, 2, layers), dtype=complex)
    clusters = spec['clusters']
    delays = np.sort(rng.uniform(0, spec['delay_spread_ns'] * 1e-9 * 2, clusters))
    powers = np.exp(-delays / max(spec['delay_spread_ns'] * 1e-9, 1e-12))
    for i in range(clusters):
        angle = spec['angle_deg'] + rng.normal(0, spec['angle_spread_deg'])
        gain = np.sqrt(powers[i] / 2) * (rng.normal() + 1j * rng.normal())
        phases = np.exp(2j * np.pi * rng.uniform(size=(2, 2)))
        polarization = np.array([[1, cross], [cross, 1]]) * phases
        polarization = polarization[:, :layers]
        spectrum = np.exp(-2j * np.pi * frequencies * delays[i])
        channel += (gain * spectrum[:, None, None, None]
                    * column_response(angle)[None, :, None, None]
                    * polarization[None, None, :, :])

    # Normalize the mean power per path to one over all layers
    power = np.mean(np.sum(np.abs(channel) ** 2, axis=-1))
    return channel / np.sqrt(power)


def path_channel(channel):
    # Reorder (100, column, pol, layer) into (8 paths, 100, layer)
    out = np.zeros((8, 100, channel.shape[-1]), dtype=complex)
    for column in range(4):
        for pol in range(2):
            out[path_of(column, pol)] = channel[:, column, pol, :]
    return out


# DU weights

def beam_weights(angle_deg):
    # Steer both polarizations toward the UE at half amplitude per column
    response = np.conj(column_response(angle_deg)) * 0.5 * 16384
    parts = np.stack([response.real, response.imag], axis=-1)
    weights = np.clip(np.round(parts), -32768, 32767).astype(np.int64)
    return np.stack([weights, weights])


# Modulation

def modulate(rng, shape, modulation):
    if modulation == 'qpsk':
        bits = rng.integers(0, 2, size=shape + (2,))
        return ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)
    if modulation == '16qam':
        levels = np.array([-3, -1, 1, 3])
        symbols = levels[rng.integers(0, 4, size=shape)] + 1j * levels[rng.integers(0, 4, size=shape)]
        return symbols / np.sqrt(10)
    raise ValueError(f'unknown modulation {modulation}')


# Time-domain synthesis

def synthesize(frequency, ext_cp):
    # frequency (nsym, 8, 1200) complex; returns (8, 15360) complex with CP and half shift
    nsym = symbol_count(ext_cp)
    out = np.zeros((8, 15360), dtype=complex)
    bins = sc_to_bin(np.arange(NSC))
    for j in range(nsym):
        if ext_cp:
            first, cp = 2560 * j, 512
        else:
            first, cp = (0, 160) if j == 0 else (2208 + 2192 * (j - 1), 144)
        spectrum = np.zeros((8, NFFT), dtype=complex)
        spectrum[:, bins] = frequency[j]
        useful = np.fft.ifft(spectrum, axis=-1) * np.sqrt(NFFT)

        # Keep the phase continuous through the CP, as the half shift requires
        index = np.arange(-cp, NFFT)
        symbol = useful[:, index % NFFT] * np.exp(1j * np.pi * index / NFFT)
        out[:, first:first + cp + NFFT] = symbol
    return out


# Scenario generation

def check_keys(where, given, allowed):
    unknown = sorted(set(given) - set(allowed))
    if unknown:
        raise ValueError(f'{where}: unknown keys {unknown}')


def check_scenario(raw):
    # Refuse any key the generator would not read
    check_keys('scenario', raw, set(DEFAULTS) | {'variant', 'ue', 'interferer', 'messages',
                                                 'link_loss', 'cp_changes', 'gain_changes',
                                                 'smoothing_changes'})
    for ue in raw.get('ue', []):
        check_keys('ue', ue, set(UE_DEFAULTS) | {'first_rb', 'rb_count'})
    check_keys('interferer', raw.get('interferer', {}), INTERFERER_DEFAULTS)
    messages = raw.get('messages', {})
    check_keys('messages', messages, set(MESSAGE_DEFAULTS) | {'slot'})
    for rule in messages.get('slot', []):
        check_keys('messages.slot', rule, SLOT_RULE_KEYS)
    for event in raw.get('link_loss', []):
        check_keys('link_loss', event, LINK_LOSS_KEYS)
        if not 0 <= event.get('offset', 64) <= 1023:
            raise ValueError('link_loss: offset must be 0 to 1023')
    for change in raw.get('cp_changes', []):
        check_keys('cp_changes', change, CP_CHANGE_KEYS)
    for change in raw.get('gain_changes', []):
        check_keys('gain_changes', change, GAIN_CHANGE_KEYS)
    for change in raw.get('smoothing_changes', []):
        check_keys('smoothing_changes', change, SMOOTHING_CHANGE_KEYS)
    check_path_settings(raw)


def check_path_settings(raw):
    # Refuse path and meter settings the front end could not hold
    def is_int(value):
        return isinstance(value, int) and not isinstance(value, bool)

    offsets = raw.get('path_offset_db', DEFAULTS['path_offset_db'])
    if (not isinstance(offsets, (list, tuple)) or len(offsets) != 8
            or not all((is_int(v) or isinstance(v, float)) and np.isfinite(v) for v in offsets)):
        raise ValueError('path_offset_db: give 8 finite dB values')
    clips = raw.get('path_clip', DEFAULTS['path_clip'])
    if (not isinstance(clips, (list, tuple)) or len(clips) != 8
            or not all(is_int(v) and 0 <= v <= 32767 for v in clips)):
        raise ValueError('path_clip: give 8 integers from 0 to 32767')
    threshold = raw.get('meter_threshold', DEFAULTS['meter_threshold'])
    if not is_int(threshold) or not 0 <= threshold <= 0xFFFF:
        raise ValueError('meter_threshold: give an integer from 0 to 65535')
    shift = raw.get('meter_shift', DEFAULTS['meter_shift'])
    if not is_int(shift) or not 0 <= shift <= 7:
        raise ValueError('meter_shift: give an integer from 0 to 7')


def slot_modes(config, changes):
    # CP mode of every slot, the first from ext_cp and later ones from the changes
    by_slot = {}
    for change in changes:
        slot = change['slot']
        if not 1 <= slot < config['slots'] or slot in by_slot:
            raise ValueError(f'cp_changes: slot {slot} is not a later slot of the scenario, or is given twice')
        by_slot[slot] = bool(change['ext_cp'])
    modes = [bool(config['ext_cp'])]
    for index in range(1, config['slots']):
        mode = by_slot.get(index, modes[-1])
        if index in by_slot and mode == modes[-1]:
            raise ValueError(f'cp_changes: slot {index} is already in that mode')
        modes.append(mode)
    return modes


def slot_settings(config, changes, key, where):
    # Value of a setting in every slot, the first from the config and later ones from the changes
    by_slot = {}
    for change in changes:
        slot = change['slot']
        if not 1 <= slot < config['slots'] or slot in by_slot:
            raise ValueError(f'{where}: slot {slot} is not a later slot of the scenario, or is given twice')
        by_slot[slot] = change[key]
    values = [config[key]]
    for index in range(1, config['slots']):
        values.append(by_slot.get(index, values[-1]))
    return values


def slot_gains(config, changes):
    # PATH_GAIN of every slot, 8 unsigned 16-bit gains each
    gains = slot_settings(config, changes, 'gains', 'gain_changes')
    for values in gains:
        if (len(values) != 8 or not all(isinstance(g, (int, np.integer)) and not isinstance(g, bool)
                                        and 0 <= g <= 0xFFFF for g in values)):
            raise ValueError('gain_changes: give 8 integers from 0 to 65535')
    return [list(values) for values in gains]


def slot_smoothing(config, changes):
    # SMOOTHING shift of every slot, 1 to 7
    shifts = slot_settings(config, changes, 'smoothing_shift', 'smoothing_changes')
    if not all(isinstance(a, (int, np.integer)) and not isinstance(a, bool) and 1 <= a <= 7 for a in shifts):
        raise ValueError('smoothing_changes: give a shift from 1 to 7')
    return shifts


def generate(raw, name='scenario'):
    check_scenario(raw)
    config = dict(DEFAULTS)
    config.update({key: value for key, value in raw.items()
                   if key not in ('ue', 'interferer', 'messages', 'link_loss', 'cp_changes', 'gain_changes',
                                  'smoothing_changes')})
    variant = config.get('variant', 'A')
    ues = [dict(UE_DEFAULTS, **ue) for ue in raw.get('ue', [])]
    interferer = raw.get('interferer')
    if interferer is not None:
        interferer = dict(INTERFERER_DEFAULTS, **interferer)
    messages = dict(MESSAGE_DEFAULTS, **raw.get('messages', {}))
    if messages['ports'] is None:
        messages['ports'] = [0, 1]

    start = SlotTime(config['start_frame'], config['start_slot'], 0, 0)
    scenario = Scenario(name=name, variant=variant, config=config, ues=ues,
                        interferer=interferer, start=start,
                        modes=slot_modes(config, raw.get('cp_changes', [])),
                        gains=slot_gains(config, raw.get('gain_changes', [])),
                        smoothing=slot_smoothing(config, raw.get('smoothing_changes', [])))
    seeds = np.random.SeedSequence(config['seed']).spawn(3)
    channel_rng = np.random.default_rng(seeds[0])
    data_rng = np.random.default_rng(seeds[1])
    noise_rng = np.random.default_rng(seeds[2])

    # Draw the fixed channels
    channels = [path_channel(rb_channel(channel_rng, ue, 2)) for ue in ues]
    interferer_channel = None
    if interferer is not None:
        interferer_channel = path_channel(rb_channel(channel_rng, interferer, 1))

    noise_power = 10 ** (-config['snr_db'] / 10)
    scale = None

    for index in range(config['slots']):
        if config['channel_varies'] and index > 0:
            channels = [path_channel(rb_channel(channel_rng, ue, 2)) for ue in ues]
            if interferer is not None:
                interferer_channel = path_channel(rb_channel(channel_rng, interferer, 1))
        scenario.channels.append(channels)
        ext_cp = scenario.modes[index]
        nsym = symbol_count(ext_cp)
        dmrs = dmrs_symbol(ext_cp)

        # Allocations and references of this slot
        allocations = []
        refs = {}
        frequency = np.zeros((nsym, 8, NSC), dtype=complex)
        transmitted = np.zeros((nsym, 2, NSC), dtype=complex)
        for u, ue in enumerate(ues):
            if ue['slots'] is not None and index not in ue['slots']:
                continue
            first_rb, rb_count = ue['first_rb'], ue['rb_count']
            beam = ue['beam_deg'] if ue['beam_deg'] is not None else ue['angle_deg']
            w0 = beam_weights(beam)
            w1 = beam_weights(beam + ue['beam1_offset_deg'])
            allocations.append((first_rb, rb_count, w0, w1))
            references = layer_references(ue['root'])
            band = slice(12 * first_rb, 12 * (first_rb + rb_count))
            for rb in range(first_rb, first_rb + rb_count):
                refs[rb] = references[12 * rb:12 * rb + 12]

            # Layer symbols, DMRS from the quantized references
            symbols = modulate(data_rng, (nsym, 2, 12 * rb_count), config['modulation'])
            symbols[dmrs] = to_complex(references[band]).T / 128
            transmitted[:, :, band] = symbols
            gain = np.repeat(channels[u][:, first_rb:first_rb + rb_count], 12, axis=1)
            amplitude = 10 ** (ue['power_db'] / 20)
            frequency[:, :, band] += amplitude * np.einsum('psl,jls->jps', gain, symbols)

        # Interferer over the whole band with its own DMRS
        if interferer is not None:
            amplitude = 10 ** (-interferer['sir_db'] / 20)
            symbols = modulate(data_rng, (nsym, NSC), config['modulation'])
            symbols[dmrs] = to_complex(layer_references(interferer['root'])[:, 0]) / 128
            gain = np.repeat(interferer_channel[:, :, 0], 12, axis=1)
            frequency += amplitude * gain[None] * symbols[:, None, :]

        # Fix the sample scale from the expected power of the first slot
        if scale is None:
            occupied = sum(12 * ue['rb_count'] * 10 ** (ue['power_db'] / 10) for ue in ues)
            if interferer is not None:
                occupied += NSC * 10 ** (-interferer['sir_db'] / 10)
            rms = np.sqrt(occupied / NFFT + noise_power)
            scale = 2**15 * 10 ** (-config['backoff_db'] / 20) / rms
        config['sample_scale'] = scale

        # Add noise and quantize to 16 bits
        signal = synthesize(frequency, ext_cp)
        noise = np.sqrt(noise_power / 2) * (noise_rng.standard_normal(signal.shape)
                                            + 1j * noise_rng.standard_normal(signal.shape))
        signal = (signal + noise) * scale

        # Offset and clip each path, then saturate to 16 bits
        signal *= 10 ** (np.asarray(config['path_offset_db'], dtype=float) / 20)[:, None]
        samples = np.stack([signal.real, signal.imag], axis=-1)
        clip = np.asarray(config['path_clip'], dtype=float)[:, None, None]
        samples = np.clip(samples, -clip - 1, clip)
        samples = np.clip(np.round(samples), -32768, 32767).astype(np.int64)

        scenario.samples.append(samples)
        scenario.symbols.append(transmitted)
        scenario.allocations.append(allocations)
        scenario.refs.append(refs)

    build_messages(scenario, messages, raw.get('messages', {}).get('slot', []))
    scenario.link_events = [dict(event) for event in raw.get('link_loss', [])]
    return scenario


def damage_fragment(rule, index, count, payload):
    # Apply the fragment faults of a rule to fragment index of count
    payload = bytearray(payload)
    last = index == count - 1
    if 'message_type' in rule:
        payload[0] = rule['message_type']
    if rule.get('malformed') and last:
        payload[6] = 0x01
    if 'first_rb' in rule and index == 0:
        record, value = rule['first_rb']
        payload[8 + 2 + 68 * record] = value
    if 'body_byte' in rule and index == 0:
        offset, value = rule['body_byte']
        payload[8 + offset] = value
    if 'header_byte' in rule and index == rule['header_byte'][0]:
        payload[rule['header_byte'][1]] = rule['header_byte'][2]
    if 'length_short' in rule and last:
        length = int.from_bytes(payload[4:6], 'big') - rule['length_short']
        payload[4:6] = length.to_bytes(2, 'big')
    if 'trailing_bytes' in rule and last:
        payload += bytes([0xA5] * rule['trailing_bytes'])
    if 'truncate_bytes' in rule and index == rule.get('truncate_fragment', count - 1):
        payload = payload[:len(payload) - rule['truncate_bytes']]
    return bytes(payload)


def build_messages(scenario, defaults, overrides):
    # Step 0 is the slot before the first; the message for slot i arrives in step i
    config = scenario.config
    by_slot = {entry['slot']: dict(defaults, **entry) for entry in overrides}
    time = scenario.start
    slot_times = []
    for index in range(config['slots']):
        slot_times.append(time)
        time = next_slot(time)

    scenario.messages = [[] for _ in range(config['slots'] + 1)]
    for index in range(config['slots']):
        rule = by_slot.get(index, defaults)
        if rule.get('omit'):
            continue
        target = slot_times[index]
        good = encode_message(target.frame, target.slot, scenario.allocations[index],
                              scenario.refs[index], rule['fragment_bytes'])

        # A target offset moves the message of the fault ports to another slot
        shifted = good
        shift = rule.get('target_offset', 0)
        if shift:
            absolute = (target.absolute + shift) % (1024 * 20)
            shifted = encode_message(absolute // 20, absolute % 20, scenario.allocations[index],
                                     scenario.refs[index], rule['fragment_bytes'])

        # Apply deliberate faults on the chosen ports
        for port in rule['ports']:
            faulty = port in rule.get('fault_ports', rule['ports'])
            payloads = shifted if faulty else good
            sent = []
            for i, payload in enumerate(payloads):
                if faulty and i in rule.get('omit_fragments', []):
                    continue
                frame_bytes = ethernet_frame(config['unit_mac'], config['du_mac'], config['ethertype'],
                                             damage_fragment(rule, i, len(payloads), payload) if faulty else payload)
                if faulty and i in rule.get('fcs_errors', []):
                    frame_bytes = frame_bytes[:-1] + bytes([frame_bytes[-1] ^ 0xFF])
                sent.append(frame_bytes)

                # Put a fragment of another type behind the chosen one
                if faulty and rule.get('other_type_after') == i:
                    other = bytes([0x7F]) + payload[1:]
                    sent.append(ethernet_frame(config['unit_mac'], config['du_mac'], config['ethertype'], other))

            # Send the whole copy again on a fault port
            if faulty:
                sent = sent * (1 + rule.get('repeat', 0))
            arrival = rule['arrival_us'] + (rule.get('port1_delay_us', 0) if port else 0)
            delivery = index + rule.get('delivery_offset', 0)
            if 0 <= delivery <= config['slots']:
                for frame_bytes in sent:
                    scenario.messages[delivery].append((arrival, port, frame_bytes))
    for batch in scenario.messages:
        batch.sort(key=lambda item: (item[0], item[1]))
