# SINR, compression EVM and path power targets

import numpy as np
import pytest

from ulc import meter, report


@pytest.mark.parametrize('ext_cp', (False, True), ids=('normal_cp', 'extended_cp'))
@pytest.mark.parametrize('snr', report.SNR_POINTS)
def test_sinr_and_evm(snr, ext_cp, note):
    point = report.measure_point(snr, log=note, ext_cp=ext_cp)
    for layer in range(2):
        note(f'layer {layer}: bit-exact {point["model_db"][layer]:.2f} dB, '
             f'double {point["float_db"][layer]:.2f} dB')
    note(f'compression EVM A {100 * point["evm_a"]:.3f} %, B {100 * point["evm_b"]:.3f} %')
    assert report.misses(point) == []


# Path power bars

class IntegerStepMeter(meter.SideMeter):
    # Planted fault: a filter state at the mean's integer step, with no extra fraction bits

    def update(self, energy, shift):
        for path in range(meter.PATHS):
            target = energy[path] >> meter.MEAN_FRACTION
            if self.empty:
                self.state[path] = target
            else:
                self.state[path] += (target - self.state[path]) >> shift
        self.empty = False

    def readings(self):
        return list(self.state)


def coarse_totals(samples, threshold=0x7FFF):
    # Planted fault: squares of the top 12 bits of each part only
    return meter.symbol_totals((np.asarray(samples) >> 4) << 4, threshold)


def test_power_single_symbol(note):
    single = report.power_single(note)
    for row in single['rows'][::3]:
        note(f'{row["level"]} dBFS: readings {row["readings"]}, worst error '
             f'{max(row["errors"], key=abs):+.4f} dB')
    note(f'worst {single["worst"]:.4f} dB')
    assert single['worst'] <= report.POWER_LIMIT_DB


def test_power_filter(note):
    filtered = report.power_filter(note)
    for phase in filtered['phases']:
        note(f'{phase["name"]} at {phase["level"]:.0f} dBFS: readings {phase["readings"]}, '
             f'double {[round(float(v), 2) for v in phase["exact"]]}')
    note(f'worst {filtered["worst"]:.4f} dB')
    assert filtered['worst'] <= report.POWER_LIMIT_DB


def test_power_bars_catch_planted_faults(note):
    single = report.power_single(note, totals=coarse_totals)
    filtered = report.power_filter(note, side_meter=IntegerStepMeter)
    note(f'top 12 bits squared: worst {single["worst"]:.2f} dB at k = 0; '
         f'integer-step state: worst {filtered["worst"]:.2f} dB at k = 7')
    assert single['worst'] > report.POWER_LIMIT_DB
    assert filtered['worst'] > report.POWER_LIMIT_DB
    assert len(report.power_misses(single, filtered)) == 2
