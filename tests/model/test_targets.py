# SINR and compression EVM targets

import pytest

from ulc import report


@pytest.mark.parametrize('ext_cp', (False, True), ids=('normal_cp', 'extended_cp'))
@pytest.mark.parametrize('snr', report.SNR_POINTS)
def test_sinr_and_evm(snr, ext_cp, note):
    point = report.measure_point(snr, log=note, ext_cp=ext_cp)
    for layer in range(2):
        note(f'layer {layer}: bit-exact {point["model_db"][layer]:.2f} dB, '
             f'double {point["float_db"][layer]:.2f} dB')
    note(f'compression EVM A {100 * point["evm_a"]:.3f} %, B {100 * point["evm_b"]:.3f} %')
    assert report.misses(point) == []
