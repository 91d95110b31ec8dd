#!/usr/bin/env python3
"""Alias rejection of the decimation chain for every filter-bank channel, and the NCO setting for AIS."""

import argparse
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from aisrx import bsel, hb_dec  # noqa: E402

INPUT_RATE = 409.6e6
BAND_RATE = INPUT_RATE / bsel.DECIMATION
HALFBAND_RATE = BAND_RATE / 2
OUTPUT_RATE = HALFBAND_RATE / 2
CHANNELS = 256
CHANNEL_WIDTH = OUTPUT_RATE / CHANNELS
IMAGES = int(round(INPUT_RATE / OUTPUT_RATE))
CHANNEL_POINTS = 25
STAGES = ("band select", "first halfband", "second halfband")

FCW_BITS = 32
CHANNEL_STEP = 1 << 18
NCO_RESET = 0x63600000
AIS_FREQUENCIES = (161.975e6, 162.025e6)
TAPS_FILE = os.path.join(ROOT, "tests", "cases", "band_taps.hex")


def package_band_taps():
    text = open(os.path.join(ROOT, "rtl", "aisrx_pkg.sv")).read()
    return int(re.search(r"BAND_TAPS\s*=\s*(\d+)", text).group(1))


def read_taps(path, count):
    """Signed 16-bit taps of a hex file as the testbench loads it into BSEL_COEF."""
    taps = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        if value >> 16:
            raise ValueError("{}: {} is wider than 16 bits".format(path, line))
        taps.append(value - (1 << 16) if value >> 15 else value)
    if len(taps) != count:
        raise ValueError("{} holds {} taps, the design has {}".format(path, len(taps), count))
    return taps


def blackman_taps(count):
    """The vectors generator's windowed sinc at another length, for comparison."""
    centre = (count - 1) / 2
    window = np.blackman(count)
    ideal = [np.sinc((n - centre) / bsel.DECIMATION) * window[n] for n in range(count)]
    scale = 32768 / sum(ideal)
    return [int(round(value * scale)) for value in ideal]


def response(taps, frequencies, rate, unity):
    """Magnitude of an integer FIR at the given frequencies, relative to its unit gain."""
    frequencies = np.asarray(frequencies, dtype=float)
    index = np.arange(len(taps))
    phase = np.exp(-2j * np.pi * np.multiply.outer(frequencies, index) / rate)
    return np.abs(phase @ np.array(taps, dtype=float)) / unity


class Chain:
    """Band select at 409.6 MS/s and the two halfbands, each at its own input rate."""

    def __init__(self, band_taps):
        self.band_taps = list(band_taps)
        self.halfband_taps = hb_dec.coefficients()

    def stage_gains(self, frequencies):
        band = response(self.band_taps, frequencies, INPUT_RATE, 1 << bsel.SHIFT)
        first = response(self.halfband_taps, frequencies, BAND_RATE, 1 << hb_dec.SCALE_BITS)
        second = response(self.halfband_taps, frequencies, HALFBAND_RATE, 1 << hb_dec.SCALE_BITS)
        return band, first, second

    def gain(self, frequencies):
        band, first, second = self.stage_gains(frequencies)
        return band * first * second


def wrap(frequency):
    return (np.asarray(frequency) + INPUT_RATE / 2) % INPUT_RATE - INPUT_RATE / 2


def image_stage(image):
    """The first stage whose decimation folds image m onto the output."""
    if image % 4 == 0:
        return 0
    return 1 if image % 2 == 0 else 2


def channel_offset(channel):
    return channel - CHANNELS if channel >= CHANNELS // 2 else channel


class Rejection:
    """Worst alias of one channel, overall and for the images each stage folds."""

    def __init__(self, channel, overall, stages, worst_frequency, worst_stage):
        self.channel = channel
        self.overall = overall
        self.stages = stages
        self.worst_frequency = worst_frequency
        self.worst_stage = worst_stage


def channel_rejection(chain, channel, points=CHANNEL_POINTS):
    """dB between the wanted signal and its strongest alias, at the worst point of the channel."""
    offset = channel_offset(channel)
    wanted = offset * CHANNEL_WIDTH + np.linspace(-CHANNEL_WIDTH / 2, CHANNEL_WIDTH / 2, points)
    images = np.arange(1, IMAGES)
    aliases = wrap(wanted[np.newaxis, :] + images[:, np.newaxis] * OUTPUT_RATE)
    ratio = chain.gain(aliases) / chain.gain(wanted)[np.newaxis, :]
    stages = []
    for stage in range(len(STAGES)):
        rows = [row for row, image in enumerate(images) if image_stage(image) == stage]
        stages.append(float(-20 * np.log10(ratio[rows].max())))
    worst = np.unravel_index(np.argmax(ratio), ratio.shape)
    return Rejection(offset, float(-20 * np.log10(ratio.max())), stages, float(aliases[worst]),
                     image_stage(images[worst[0]]))


def channel_table(chain):
    return [channel_rejection(chain, offset % CHANNELS) for offset in range(-CHANNELS // 2, CHANNELS // 2)]


def protected_range(table, stage, floor):
    """Widest range -n..+n of channels in which the stage's aliases stay floor dB down."""
    by_offset = {row.channel: row for row in table}
    reach = 0
    while reach + 1 < CHANNELS // 2 and min(by_offset[reach + 1].stages[stage],
                                            by_offset[-reach - 1].stages[stage]) >= floor:
        reach += 1
    return reach


def nco_frequency(fcw):
    return fcw * INPUT_RATE / (1 << FCW_BITS)


def ais_channels(fcw):
    """Signed channel of each AIS frequency, None where it is off the channel grid."""
    channels = []
    for frequency in AIS_FREQUENCIES:
        position = (frequency - nco_frequency(fcw)) / CHANNEL_WIDTH
        nearest = int(round(position))
        on_grid = abs(position - nearest) < 1e-6 and -CHANNELS // 2 <= nearest < CHANNELS // 2
        channels.append(nearest if on_grid else None)
    return channels


def input_frequency(fcw, baseband):
    """The real input frequency in the first Nyquist zone that lands at a baseband frequency."""
    frequency = (nco_frequency(fcw) + baseband) % INPUT_RATE
    return INPUT_RATE - frequency if frequency > INPUT_RATE / 2 else frequency


def recommended_fcw(table):
    """Channel-grid NCO word that gives both AIS channels the most rejection, nearest the centre on a tie."""
    table = {row.channel: row for row in table}
    spacing = int(round((AIS_FREQUENCIES[1] - AIS_FREQUENCIES[0]) / CHANNEL_WIDTH))
    best = None
    for low in range(-CHANNELS // 2, CHANNELS // 2 - spacing):
        worst = min(table[low].overall, table[low + spacing].overall)
        key = (round(worst, 2), -abs(2 * low + spacing))
        if best is None or key > best[0]:
            best = (key, low)
    low = best[1]
    fcw = int(round(AIS_FREQUENCIES[0] / INPUT_RATE * (1 << FCW_BITS))) - low * CHANNEL_STEP
    return fcw & ((1 << FCW_BITS) - 1)


# Report

RANGES = ((0, 32), (33, 64), (65, 96), (97, 97), (98, 104), (105, 112), (113, 118), (119, 121),
          (122, 125), (126, 128))


def summary_lines(table):
    lines = ["{:<14} {:>8} {:>12} {:>15} {:>16}".format("|channel|", "overall", *STAGES)]
    for low, high in RANGES:
        rows = [row for row in table if low <= abs(row.channel) <= high]
        label = "{}".format(low) if low == high else "{} to {}".format(low, high)
        values = [min(row.overall for row in rows)] + [min(row.stages[s] for row in rows)
                                                       for s in range(len(STAGES))]
        lines.append("{:<14} {:>8.1f} {:>12.1f} {:>15.1f} {:>16.1f}".format(label, *values))
    return lines


def channel_lines(table):
    lines = ["{:>8} {:>9} {:>8} {:>12} {:>15} {:>16} {:>14}  {}".format(
        "channel", "CHAN_SEL", "overall", *STAGES, "worst at MHz", "by")]
    for row in table:
        lines.append("{:>8} {:>9} {:>8.1f} {:>12.1f} {:>15.1f} {:>16.1f} {:>14.4f}  {}".format(
            row.channel, row.channel % CHANNELS, row.overall, *row.stages, row.worst_frequency / 1e6,
            STAGES[row.worst_stage]))
    return lines


def ais_lines(chain, fcw, label):
    lines = ["{}: NCO_FCW = 0x{:08X} ({:.6f} MHz)".format(label, fcw, nco_frequency(fcw) / 1e6)]
    for frequency, channel in zip(AIS_FREQUENCIES, ais_channels(fcw)):
        if channel is None:
            lines.append("  {:.3f} MHz: not on a channel centre".format(frequency / 1e6))
            continue
        row = channel_rejection(chain, channel % CHANNELS)
        lines.append("  {:.3f} MHz: channel {:+d} (CHAN_SEL {}), {:.1f} dB, by stage {}; worst alias at "
                     "{:.4f} MHz from the centre, input {:.3f} MHz".format(
                         frequency / 1e6, channel, channel % CHANNELS, row.overall,
                         " / ".join("{:.1f}".format(value) for value in row.stages),
                         row.worst_frequency / 1e6, input_frequency(fcw, row.worst_frequency) / 1e6))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--taps", default=TAPS_FILE, help="band-select taps, hex (default: the bench's)")
    source.add_argument("--blackman", type=int, metavar="COUNT",
                        help="the generator's windowed sinc at COUNT taps instead of the file")
    parser.add_argument("--nco", type=lambda text: int(text, 0), help="also report AIS at this NCO_FCW")
    parser.add_argument("--channels", action="store_true", help="one line per channel")
    args = parser.parse_args()

    if args.blackman:
        taps = blackman_taps(args.blackman)
        origin = "windowed sinc, {} taps".format(args.blackman)
    else:
        taps = read_taps(args.taps, package_band_taps())
        origin = "{}, {} taps".format(os.path.relpath(args.taps, ROOT), len(taps))
    chain = Chain(taps)
    table = channel_table(chain)

    print("Band-select taps: {} (sum {})".format(origin, sum(taps)))
    print("Rejection in dB of the strongest alias against the wanted signal, worst point of each "
          "25 kHz channel")
    print()
    lines = channel_lines(table) if args.channels else summary_lines(table)
    print("\n".join(lines))
    print()
    for floor in (52.0, 50.0):
        reach = protected_range(table, 2, floor)
        print("second halfband aliases at least {:.0f} dB down: channels -{} to +{}".format(floor, reach, reach))
    print()
    print("\n".join(ais_lines(chain, NCO_RESET, "reset")))
    print("\n".join(ais_lines(chain, recommended_fcw(table), "recommended")))
    if args.nco is not None:
        print("\n".join(ais_lines(chain, args.nco, "requested")))


if __name__ == "__main__":
    main()
