import unittest

import shiraz_model as m


def lanes(port):
    valid, data, _ = port
    return valid, m.to_signed(data, 16), m.to_signed(data >> 16, 16)


class ChannelTest(unittest.TestCase):
    def setUp(self):
        self.channel = m.Channel()
        self.channel.write(m.CTRL, 1)
        for phase in range(m.PHASES):
            for tap in range(m.TAPS):
                self.channel.write(m.coef_address(phase, tap), 0)
        self.set_coefficients(0, [16384])

    def set_coefficients(self, phase, values):
        for tap, value in enumerate(values + [0] * (m.TAPS - len(values))):
            self.channel.write(m.coef_address(phase, tap), value & 0xFFFF)

    def set_shape(self, word, samples):
        value = 0
        for lane, sample in enumerate(samples):
            value |= (sample & 0xFFFF) << (16 * lane)
        self.channel.write(m.shape_address(word), value & 0xFFFFFFFF)
        self.channel.write(m.shape_address(word, high=True), value >> 32)

    def set_descriptor(self, index, address, length, gain=0):
        value = m.descriptor_word(address, length, gain)
        self.channel.write(m.desc_address(index), value & 0xFFFFFFFF)
        self.channel.write(m.desc_address(index, high=True), value >> 32)

    def advance(self, cycles):
        return [self.channel.step() for _ in range(cycles)]

    def test_unity_tap_and_half_gain(self):
        self.set_shape(0, [1000, -2000, 3, 0])
        self.set_descriptor(1, 0, 3)
        self.channel.push_command(m.command_word(16, 0, 1, 0x4000, 0))
        ports = self.advance(40)
        # lead 16 at cycle 0, so the first sample is at the port in cycle 26
        self.assertEqual(lanes(ports[26])[1:], (500, -1000))
        self.assertEqual(lanes(ports[27])[1:], (2, 0))
        self.assertEqual(lanes(ports[25])[1:], (0, 0))
        self.assertTrue(all(port[0] == 1 for port in ports))

    def test_round_half_up_and_negative_gain(self):
        self.set_coefficients(3, [8192, 8192])
        self.set_shape(4, [3, -3, 0, 0])
        self.set_descriptor(2, 16, 2)
        self.channel.push_command(m.command_word(12, 1, 2, -32768, 3))
        ports = self.advance(40)
        # slot 0: y = round(1.5) = 2, z = floor(-2 + 0.5) = -2
        # slot 1: acc = -3 * 8192 + 3 * 8192 = 0
        # slot 2: y = round(-1.5) = -1, z = round(1.0) = 1
        self.assertEqual(lanes(ports[22])[2], -2)
        self.assertEqual(lanes(ports[23])[1:], (0, 1))

    def test_saturation_points(self):
        self.set_coefficients(5, [32767, 32767])
        self.set_shape(8, [30000, 30000, 0, 0])
        self.set_descriptor(3, 32, 1)
        self.channel.push_command(m.command_word(14, 0, 3, 0x7FFF, 5))
        self.channel.push_command(m.command_word(14, 0, 3, 0x7FFF, 5), ready_cycle=4)
        ports = self.advance(40)
        # each engine gives sat16(30000 * 2) * 0.99997 = 32766, the mixer saturates
        self.assertEqual(lanes(ports[24])[1:], (32767, 32767))
        self.assertEqual(self.channel.late_count, 0)
        self.assertEqual(self.channel.collision_count, 0)

    def test_minimum_lead(self):
        self.set_shape(0, [100, 0, 0, 0])
        self.set_descriptor(0, 0, 1)
        self.channel.push_command(m.command_word(10, 0, 0, 0x7FFF, 0))
        self.channel.push_command(m.command_word(13, 0, 0, 0x7FFF, 0))
        ports = self.advance(30)
        # the second command is examined at cycle 4 with lead 9
        self.assertEqual(lanes(ports[20])[1], 100)
        self.assertEqual(self.channel.late_count, 1)
        self.assertEqual(self.channel.read(m.STATUS)[1] & 0xF, m.STATUS_LATE)

    def test_collision_and_check_order(self):
        self.set_shape_range()
        self.set_shape(0, [100, 200, 300, 400])
        self.set_descriptor(0, 0, 40)
        self.set_descriptor(1, 0, 0)
        # plays, plays, collides, bad while both engines are busy, bad and late
        for start, index in ((30, 0), (34, 0), (38, 0), (42, 1), (39, 1)):
            self.channel.push_command(m.command_word(start, 0, index, 0x4000, 0))
        self.advance(80)
        self.assertEqual(self.channel.collision_count, 1)
        self.assertEqual(self.channel.bad_count, 1)
        self.assertEqual(self.channel.late_count, 1)
        self.assertEqual(self.channel.read(m.STATUS)[1] & 0xF, 0x7)

    def set_shape_range(self):
        for word in range(1, 16):
            self.set_shape(word, [word, -word, 2 * word, 0])

    def test_engine_choice_and_back_to_back(self):
        self.set_shape_range()
        self.set_shape(0, [7, 7, 7, 7])
        self.set_descriptor(0, 0, 5)
        self.set_descriptor(1, 0, 64)
        self.channel.push_command(m.command_word(18, 0, 1, 0, 0))
        self.channel.push_command(m.command_word(22, 1, 0, 0x7FFF, 0))
        # 5 samples and TAPS - 1 tail slots from slot 45
        start, lane = divmod(45 + 5 + m.TAPS - 1, 2)
        self.channel.push_command(m.command_word(start, lane, 0, 0x7FFF, 0))
        self.advance(60)
        engines = [entry[4] for entry in self.channel.log if entry[1] == 'take']
        self.assertEqual(engines, [0, 1, 1])
        self.assertEqual(self.channel.collision_count, 0)

    def test_timebase_load_drops_pending(self):
        self.set_shape_range()
        self.set_shape(0, [1, 1, 1, 1])
        self.set_descriptor(0, 0, 64)
        self.channel.push_command(m.command_word(16, 0, 0, 0x7FFF, 0))
        self.channel.push_command(m.command_word(36, 0, 0, 0x7FFF, 0))
        self.advance(26)
        self.channel.write(m.TIMEBASE_LOAD, 1000)
        self.channel.load_timebase()
        self.advance(10)
        self.assertEqual(self.channel.late_count, 1)
        self.assertEqual(len(self.channel.engines[0]) + len(self.channel.engines[1]), 1)

    def test_register_halves_and_errors(self):
        self.set_descriptor(5, 100, 20, 0x1234)
        self.channel.write(m.desc_address(5), 0xAAAA5555)
        self.assertEqual(self.channel.read(m.desc_address(5))[1], m.descriptor_word(100, 20, 0) & 0xFFFFFFFF)
        self.channel.write(m.desc_address(6, high=True), 0x00000077)
        self.assertEqual(self.channel.read(m.desc_address(6))[1], 0xAAAA5555)
        self.assertEqual(self.channel.read(m.coef_address(0, m.TAPS)), (m.SLVERR, 0))
        self.assertEqual(self.channel.write(m.CTRL, 0, strobe=0x1), m.SLVERR)
        self.assertEqual(self.channel.read(m.CTRL)[1], 1)
        self.assertEqual(self.channel.read(m.ID)[1], m.ID_VALUE + m.TAPS)
        self.assertEqual(self.channel.read(m.PARAMS)[1], 0x100A0A00 + m.TAPS)
        self.channel.write(m.coef_address(1, 1), 0xFFFF8001)
        self.assertEqual(self.channel.read(m.coef_address(1, 1))[1], 0x8001)


if __name__ == '__main__':
    unittest.main()
