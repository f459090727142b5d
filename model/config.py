"""Register fields, reset values and the mode decode."""

from dataclasses import dataclass

R_NOM = 2454267026
FREQ_LIMIT = 1 << 27

RESET = {
    "CTRL": 0x3,
    "MODE": 0x40,
    "PILOT": 0x06A8_06A8,
    "FREQ_GAIN": 0x0CCA_0DCA,
    "RATE_GAIN": 0x13D1_14D1,
    "POWER_MIN": 0x100,
    "TOTAL_MIN": 0x400,
    "STEP_RANGE": 0x10_0000,
    "WINDOW": 0x4,
}


@dataclass(frozen=True)
class Conf:
    fft_mode: int = 0
    guard: int = 0
    cp_shift: int = 4
    k0: int = 0x6A8
    last_index: int = 0x6A8

    @property
    def useful(self):
        return 2048 << min(self.fft_mode, 2)

    @property
    def guard_length(self):
        return self.useful >> (5 - self.guard)

    @classmethod
    def from_registers(cls, mode, pilot):
        return cls(fft_mode=mode & 3, guard=(mode >> 2) & 3, cp_shift=(mode >> 4) & 7,
                   k0=pilot & 0x3FFF, last_index=(pilot >> 16) & 0x1FFF)

    @property
    def mode_register(self):
        return self.fft_mode | (self.guard << 2) | (self.cp_shift << 4)

    @property
    def pilot_register(self):
        return self.k0 | (self.last_index << 16)


@dataclass(frozen=True)
class Gain:
    kp_m: int
    kp_s: int
    ki_m: int
    ki_s: int

    @classmethod
    def from_register(cls, value):
        return cls(kp_m=value & 0xFF, kp_s=(value >> 8) & 0x1F,
                   ki_m=(value >> 16) & 0xFF, ki_s=(value >> 24) & 0x1F)

    @property
    def register(self):
        return self.kp_m | (self.kp_s << 8) | (self.ki_m << 16) | (self.ki_s << 24)
