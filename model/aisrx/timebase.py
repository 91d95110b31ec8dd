"""Timebase: core cycle counter, AIS slot counter and frame interval monitor, one core cycle per step."""

SLOTS = 2250
LONG_SLOT = 2730667
SHORT_SLOT = 2730666
PHASE_BITS = 22
COUNT_MAX = (1 << 32) - 1
INTERVAL_MAX = 0xFFFF


def slot_length(slot):
    """Core cycles in slot 0..2249: three slots take exactly 8,192,000 cycles."""
    return SHORT_SLOT if slot % 3 == 2 else LONG_SLOT


class Timebase:
    """Register state after reset; step() applies one clock edge with that cycle's inputs."""

    def __init__(self):
        self.cycle_count = 0
        self.slot_number = 0
        self.slot_phase = 0
        self.frame_count = 0
        self.frame_interval_max = 0
        self.since_frame = 0
        self.frame_seen = False

    def outputs(self):
        return (self.cycle_count, self.slot_number, self.slot_phase, self.frame_count,
                self.frame_interval_max)

    def step(self, slot_we=0, slot_wdata=0, frame_strobe=0, frame_clear=0):
        self.cycle_count = (self.cycle_count + 1) & COUNT_MAX

        if slot_we:
            self.slot_number = slot_wdata
            self.slot_phase = 0
        elif self.slot_phase == slot_length(self.slot_number) - 1:
            self.slot_number = (self.slot_number + 1) % SLOTS
            self.slot_phase = 0
        else:
            self.slot_phase += 1

        # A clear in the cycle of a strobe clears first and then counts the strobe
        if frame_clear:
            self.frame_count = 1 if frame_strobe else 0
            self.frame_interval_max = 0
            self.frame_seen = bool(frame_strobe)
        elif frame_strobe:
            self.frame_count = min(self.frame_count + 1, COUNT_MAX)
            if self.frame_seen:
                self.frame_interval_max = max(self.frame_interval_max, self.since_frame)
            self.frame_seen = True

        if frame_strobe:
            self.since_frame = 1
        else:
            self.since_frame = min(self.since_frame + 1, INTERVAL_MAX)

    def run(self, cycles):
        """Advance with no inputs; slot and phase jump in closed form, frame state saturates."""
        self.cycle_count = (self.cycle_count + cycles) & COUNT_MAX
        self.since_frame = min(self.since_frame + cycles, INTERVAL_MAX)
        left = cycles
        while left:
            to_end = slot_length(self.slot_number) - self.slot_phase
            if left < to_end:
                self.slot_phase += left
                left = 0
            else:
                left -= to_end
                self.slot_number = (self.slot_number + 1) % SLOTS
                self.slot_phase = 0
