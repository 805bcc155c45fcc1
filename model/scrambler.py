# ---------------------------------------------------------------------------
# scrambler.py  Lane scrambler and PACP CRC-16
# ---------------------------------------------------------------------------

from model.code8b10b import COM, SKP

SEED       = 0xFFFF
FEEDBACK   = 0x0039
CRC_POLY   = 0x1021
CRC_INIT   = 0xFFFF


class Scrambler:
    """Galois register of one side of a lane."""

    def __init__(self):
        self.state = SEED

    def mask(self):
        value = 0
        for step in range(8):
            out = (self.state >> 15) & 1
            self.state = (self.state << 1) & 0xFFFF
            if out:
                self.state ^= FEEDBACK
            value |= out << step
        return value

    def apply(self, value):
        """Scramble or descramble one {K, byte} code group in stream order."""
        if value == COM:
            self.state = SEED
            return value
        if value == SKP:
            return value

        # K code groups step the register too, but keep their byte
        mask = self.mask()
        k, byte = value
        if k:
            return value
        return (0, byte ^ mask)


def crc16(data):
    crc = CRC_INIT
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ CRC_POLY) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc
