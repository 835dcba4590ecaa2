import unittest

import shiraz_model as m


def port_sum(ports):
    total = 0
    for valid, data, _ in ports:
        if valid:
            total += m.to_signed(data, 16) + m.to_signed(data >> 16, 16)
    return total


class NetZeroTest(unittest.TestCase):
    # bipolar pulse of 24 samples whose sum is zero
    SHAPE = [200 * i for i in range(1, 7)] + [1200 - 200 * i for i in range(6)] + \
            [-200 * i for i in range(1, 7)] + [-1200 + 200 * i for i in range(6)]

    def play(self, coefficients, phase, gain, shape=None):
        shape = shape or self.SHAPE
        channel = m.Channel()
        channel.write(m.CTRL, 1)
        for p in range(m.PHASES):
            for tap in range(m.TAPS):
                channel.write(m.coef_address(p, tap), 0)
        for tap, value in enumerate(coefficients + [0] * (m.TAPS - len(coefficients))):
            channel.write(m.coef_address(phase, tap), value & 0xFFFF)
        for word in range(len(shape) // 4):
            value = 0
            for lane, sample in enumerate(shape[4 * word:4 * word + 4]):
                value |= (sample & 0xFFFF) << (16 * lane)
            channel.write(m.shape_address(word), value & 0xFFFFFFFF)
            channel.write(m.shape_address(word, high=True), value >> 32)
        descriptor = m.descriptor_word(0, len(shape), 0)
        channel.write(m.desc_address(0), descriptor & 0xFFFFFFFF)
        channel.write(m.desc_address(0, high=True), descriptor >> 32)
        channel.push_command(m.command_word(20, 0, 0, gain, phase))
        return port_sum([channel.step() for _ in range(80)])

    def bound(self, gain):
        # half an LSB from each rounding stage on every owned slot
        slots = len(self.SHAPE) + m.TAPS - 1
        return slots * (abs(gain) / 32768 + 1) / 2

    def test_shape_is_net_zero(self):
        self.assertEqual(sum(self.SHAPE), 0)

    def test_unity_set_and_full_negative_gain_is_exact(self):
        self.assertEqual(self.play([16384], 0, -32768), 0)

    def test_fractional_set_within_rounding_bound(self):
        half_sample = [-1024, 9216, 9216, -1024]
        self.assertEqual(sum(half_sample), 16384)
        for gain in (0x7FFF, 0x4000, -20000):
            self.assertLessEqual(abs(self.play(half_sample, 8, gain)), self.bound(gain))

    def test_set_off_unity_keeps_the_sum(self):
        # the accumulator sum is the set's sum times the shape's sum, so any set keeps zero
        self.assertLessEqual(abs(self.play([8192, 8192, 8192], 3, 0x4000)), self.bound(0x4000))

    def test_saturation_breaks_the_sum(self):
        shape = [30000] * 4 + [-20000] * 6 + [0] * 2
        self.assertEqual(sum(shape), 0)
        self.assertNotEqual(self.play([32767], 0, 0x7FFF, shape), 0)


if __name__ == '__main__':
    unittest.main()
