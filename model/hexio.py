"""Vector file reader and writer"""

from dataclasses import dataclass

INPUT_DIGITS = 70
OUTPUT_DIGITS = 40
CONTROL_BEAT = 0x0
CONTROL_LAST = 0x1
CONTROL_END = 0xF


@dataclass(frozen=True)
class InBeat:
    tdata: int
    tuser: int
    tlast: bool


@dataclass(frozen=True)
class OutBeat:
    tdata: int
    tuser: int
    tlast: bool


def format_in(beat):
    if beat.tdata >> 256 or beat.tuser >> 17:
        raise ValueError("ingress beat field out of range")
    control = CONTROL_LAST if beat.tlast else CONTROL_BEAT
    return f"{control:X}{beat.tuser:05X}{beat.tdata:064X}"


def format_out(beat):
    if beat.tdata >> 128 or beat.tuser >> 24:
        raise ValueError("egress beat field out of range")
    control = CONTROL_LAST if beat.tlast else CONTROL_BEAT
    return f"{control:X}{beat.tuser:07X}{beat.tdata:032X}"


def write_in(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write(format_in(beat) + "\n")
        handle.write("F" + "0" * (INPUT_DIGITS - 1) + "\n")


def write_out(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write(format_out(beat) + "\n")
        handle.write("F" + "0" * (OUTPUT_DIGITS - 1) + "\n")


def _read(path, digits, user_digits, data_bits, user_bits, kind):
    beats = []
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    ended = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if ended:
            raise ValueError(f"{path}:{number}: line after the end line")
        if len(line) != digits:
            raise ValueError(f"{path}:{number}: {len(line)} digits, expected {digits}")
        try:
            value = int(line, 16)
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex number") from None
        control = value >> (digits * 4 - 4)
        header = (value >> data_bits) & ((1 << (user_digits * 4)) - 1)
        tuser = header & ((1 << user_bits) - 1)
        if header >> user_bits:
            raise ValueError(f"{path}:{number}: reserved bits set")
        if control == CONTROL_END:
            if value & ((1 << (digits * 4 - 4)) - 1):
                raise ValueError(f"{path}:{number}: end line carries data")
            ended = True
            continue
        if control not in (CONTROL_BEAT, CONTROL_LAST):
            raise ValueError(f"{path}:{number}: control {control:X}")
        beats.append(kind(value & ((1 << data_bits) - 1), tuser, control == CONTROL_LAST))
    if not ended:
        raise ValueError(f"{path}: no end line")
    return beats


def read_in(path):
    return _read(path, INPUT_DIGITS, 5, 256, 17, InBeat)


def read_out(path):
    return _read(path, OUTPUT_DIGITS, 7, 128, 24, OutBeat)
