"""The whole receiver from aligned ingress vectors to channels and messages, composed from the unit models."""

from . import bsel as bsel_model
from . import fft256 as fft_model
from . import gmsk_demod as demod_model
from . import hb_dec as hb_model
from . import hdlc as hdlc_model
from . import ilv_corr as corr_model
from . import msg_buf as msg_model
from . import nco_mix as nco_model
from . import pfb as pfb_model

NCO_FCW_RESET = 0x63600000
CHANNEL_POINTS = 256


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Settings:
    """Register values held constant from the first vector on."""

    def __init__(self, bsel_taps, prototype=None, fcw=NCO_FCW_RESET, fft_shift=fft_model.SHIFT_RESET,
                 est_enable=0, corr_manual=0, est_step=corr_model.DEFAULT_STEP, offset_manual=(0,) * 4,
                 gain_manual=(corr_model.GAIN_ONE,) * 4, skew_manual=(0,) * 4, pfb_enable=False):
        self.bsel_taps = list(bsel_taps)
        self.prototype = list(prototype) if prototype is not None else None
        self.fcw = fcw
        self.fft_shift = fft_shift
        self.est_enable = est_enable
        self.corr_manual = corr_manual
        self.est_step = est_step
        self.offset_manual = tuple(offset_manual)
        self.gain_manual = tuple(gain_manual)
        self.skew_manual = tuple(skew_manual)
        self.pfb_enable = pfb_enable


class ChainResult:
    """Every tap stream of one run, numbered as the capture tap numbers them from core reset."""

    def __init__(self):
        self.ingress = []
        self.corrected = []
        self.mixed = []
        self.band = []
        self.halfband1 = []
        self.halfband2 = []
        self.frames = []
        self.estimates = []


def correct(vectors, settings, estimates_at=()):
    """Corrected vectors for a gapless vector stream, and the estimates after the listed vectors."""
    unit = corr_model.IlvCorr()
    wanted = set(estimates_at)
    corrected = []
    estimates = {}
    options = dict(est_enable=settings.est_enable, corr_manual=settings.corr_manual,
                   est_step=settings.est_step, offset_manual=settings.offset_manual,
                   gain_manual=settings.gain_manual, skew_manual=settings.skew_manual)
    for index, vector in enumerate(vectors):
        valid, result = unit.step(1, list(vector), **options)
        if valid:
            corrected.append(result)
        if index in wanted:
            estimates[index] = unit.estimates()

    # Idle cycles bring out every vector but the last, which waits for its successor
    for _ in range(8):
        valid, result = unit.step(0, [0] * 4, **options)
        if valid:
            corrected.append(result)
    return corrected, estimates


def mix(vectors, fcw):
    mixer = nco_model.NcoMix()
    return [mixer.vector(vector, fcw) for vector in vectors]


def band_select(mixed, taps):
    samples_i = [value[0] for vector in mixed for value in vector]
    samples_q = [value[1] for vector in mixed for value in vector]
    return bsel_model.BandSelect(taps).run(samples_i, samples_q)


def halfband(samples):
    rail_i, rail_q = hb_model.hb_dec([value[0] for value in samples], [value[1] for value in samples])
    return list(zip(rail_i, rail_q))


def channels(samples, prototype, fft_shift):
    """Channel vectors of every complete frame, the filter bank enabled before the first sample."""
    frames = []
    for outputs in pfb_model.pfb(prototype, samples):
        frames.append(fft_model.fft256(pfb_model.frame_vector(outputs), fft_shift))
    return frames


def run(vectors, settings, estimates_at=()):
    """All tap streams for ingress vectors (four signed 12-bit samples each, lane 0 oldest)."""
    result = ChainResult()
    result.ingress = [tuple(vector) for vector in vectors]
    result.corrected, result.estimates = correct(vectors, settings, estimates_at)
    result.mixed = mix(result.corrected, settings.fcw)
    result.band = band_select(result.mixed, settings.bsel_taps)
    result.halfband1 = halfband(result.band)
    result.halfband2 = halfband(result.halfband1)
    if settings.pfb_enable and settings.prototype is not None:
        result.frames = channels(result.halfband2, settings.prototype, settings.fft_shift)
    return result


def capture_item(result, tap):
    """item(n) for msg_buf.capture_words at one tap of a chain result."""
    if tap == 0:
        return lambda number: result.ingress[number]
    if tap == 1:
        return lambda number: result.corrected[number]
    if tap == 2:
        return lambda number: ([value[0] for value in result.mixed[number]],
                               [value[1] for value in result.mixed[number]])
    if tap == 3:
        return lambda number: result.band[number]
    if tap == 4:
        return lambda number: result.halfband1[number]
    if tap == 5:
        return lambda number: result.halfband2[number]
    return lambda number: result.frames[number // CHANNEL_POINTS][number % CHANNEL_POINTS]


def tap_length(result, tap):
    """Items of a tap in the result (channel values for tap 6)."""
    return {0: len(result.ingress), 1: len(result.corrected), 2: len(result.mixed), 3: len(result.band),
            4: len(result.halfband1), 5: len(result.halfband2)}.get(tap, CHANNEL_POINTS * len(result.frames))


def receive(samples, cfg=demod_model.CFG_RESET, busy=None):
    """Message store after injected samples (context, I, Q); contexts in busy never drain."""
    # None in the list stands for RX_EN falling and rising again: every context restarts, the store stays
    demod = demod_model.GmskDemod(cfg)
    receiver = hdlc_model.HdlcRx()
    store = msg_model.MsgBuf()
    stalled = set(busy or ())
    for item in samples:
        if item is None:
            demod.clear()
            receiver.clear()
            continue
        context, value_i, value_q = item
        bit = demod.process(context, value_i, value_q)
        if bit is None:
            continue
        for item in receiver.process(context, bit, 0, 0, store.busy[context]):
            store.event(item)
            if item[0] == 'done' and context not in stalled:
                store.drain()
    return store
