"""Checks of the channel-plan analysis against known figures and the bit-exact model."""

import math
import os
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "tools"))

import channel_plan as plan  # noqa: E402
from aisrx import bsel, hb_dec  # noqa: E402


def design_chain():
    return plan.Chain(plan.read_taps(plan.TAPS_FILE, plan.package_band_taps()))


def model_gain(taps, frequency, vectors=300, amplitude=20000):
    """Gain of a complex tone through the band-select and halfband models, from the settled outputs."""
    count = 4 * bsel.DECIMATION * vectors
    step = 2 * math.pi * frequency / plan.INPUT_RATE
    samples_i = [int(round(amplitude * math.cos(step * n))) for n in range(count)]
    samples_q = [int(round(amplitude * math.sin(step * n))) for n in range(count)]
    band = bsel.BandSelect(taps).run(samples_i, samples_q)
    first = hb_dec.hb_dec([value[0] for value in band], [value[1] for value in band])
    second = hb_dec.hb_dec(*first)
    settle = 40
    output = np.array(second[0][settle:], dtype=float) + 1j * np.array(second[1][settle:], dtype=float)
    folded = (frequency + plan.OUTPUT_RATE / 2) % plan.OUTPUT_RATE - plan.OUTPUT_RATE / 2
    index = np.arange(settle, settle + len(output))
    return abs(np.mean(output * np.exp(-2j * np.pi * folded / plan.OUTPUT_RATE * index))) / amplitude


def test_design_taps():
    taps = plan.read_taps(plan.TAPS_FILE, plan.package_band_taps())
    assert len(taps) == 28 and taps == taps[::-1]
    assert sum(taps) == 32770


def test_bad_taps_file():
    with tempfile.NamedTemporaryFile("w", suffix=".hex", delete=False) as handle:
        handle.write("// two taps\n0004\n0017\n")
    try:
        plan.read_taps(handle.name, 28)
    except ValueError:
        pass
    else:
        raise AssertionError("a file of two taps was taken for 28")
    finally:
        os.unlink(handle.name)


def test_image_stages():
    stages = [plan.image_stage(image) for image in range(1, plan.IMAGES)]
    assert plan.IMAGES == 64
    assert stages.count(0) == 15 and stages.count(1) == 16 and stages.count(2) == 32


def test_known_channels():
    chain = design_chain()
    expected = {0: (10.74, 0), 1: (10.71, 0), 97: (8.61, 0), 119: (8.13, 0), 121: (6.38, 2), 127: (0.48, 2)}
    for channel, (overall, stage) in expected.items():
        row = plan.channel_rejection(chain, channel)
        assert abs(row.overall - overall) < 0.01, (channel, row.overall)
        assert row.worst_stage == stage, (channel, row.worst_stage)
        mirror = plan.channel_rejection(chain, (-channel) % plan.CHANNELS)
        assert abs(mirror.overall - row.overall) < 1e-6
    assert abs(plan.channel_rejection(chain, 97).stages[2] - 50.94) < 0.01
    assert abs(plan.channel_rejection(chain, 98).stages[2] - 45.48) < 0.01


def test_second_halfband_range():
    table = plan.channel_table(design_chain())
    assert plan.protected_range(table, 2, 50.0) == 97
    assert plan.protected_range(table, 2, 52.0) == 96
    assert min(row.stages[1] for row in table) > 53.6


def test_ais_settings():
    table = plan.channel_table(design_chain())
    assert plan.ais_channels(plan.NCO_RESET) == [119, 121]
    assert abs(plan.nco_frequency(plan.NCO_RESET) - 159.0e6) < 1e-3
    fcw = plan.recommended_fcw(table)
    assert fcw == 0x65400000
    assert plan.ais_channels(fcw) == [-1, 1]
    assert plan.ais_channels(fcw + 1) == [None, None]


def test_against_bit_exact_model():
    taps = plan.read_taps(plan.TAPS_FILE, plan.package_band_taps())
    chain = plan.Chain(taps)
    for frequency in (0.0, 25.6e6, 2.975e6, 2.975e6 - 6.4e6, 2.975e6 - 25.6e6, 1.0e6 - 12.8e6):
        measured = 20 * math.log10(model_gain(taps, frequency))
        computed = 20 * math.log10(chain.gain([frequency])[0])
        assert abs(measured - computed) < 0.1, (frequency, measured, computed)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_channel_plan: pass")
