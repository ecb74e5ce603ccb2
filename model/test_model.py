#!/usr/bin/env python3
"""Reference model self-checks."""

import sys

import zic_model as zic

passed = 0
failed = 0


def check(name, actual, expected):
    global passed, failed
    if actual == expected:
        passed += 1
        print(f"ok    {name}")
    else:
        failed += 1
        print(f"FAIL  {name}: got {actual}, expected {expected}")
    return actual == expected


def probe(name, actual, expected):
    # Print a known-answer result without counting it
    verdict = "matches" if actual == expected else "differs"
    print(f"      {name}: {verdict} (got {actual}, known answer {expected})")
    return actual == expected


def frame_transfers(samples):
    # Send zero for every input not named in samples
    transfers = []
    for tag in range(zic.TRANSFERS):
        sample = samples.get((tag >> 3, tag & 7), (0, 0))
        transfers.append((tag, zic.join_word(sample)))
    return transfers


def check_saturation():
    check("sat16 high", zic.sat16(40000), 32767)
    check("sat16 low", zic.sat16(-40000), -32768)
    check("sat16 edge", zic.sat16(-32768), -32768)
    check("sat28 high", zic.sat28(1 << 27), (1 << 27) - 1)
    check("sat28 low", zic.sat28(-(1 << 27) - 1), -(1 << 27))
    check("word split", zic.split_word(0x8000FFFF), (-32768, -1))
    check("word join", zic.join_word((-32768, -1)), 0x8000FFFF)


def check_beam():
    half = (0x4000, 0)
    check("beam default weights", zic.form_beam(half, (1000, -2000), half, (3000, 500)), (2000, -750))
    check("beam floor shift", zic.form_beam((0, 16384), (3, 5), (0, 0), (0, 0)), (-3, 1))
    full = (32767, 32767)
    check("beam saturation", zic.form_beam(full, (32767, -32768), full, (32767, -32768)), (32767, -2))
    check("weight address", zic.weight_address(3, 31, 1), 0xFF)


def check_energy():
    check("energy smoothing", zic.smooth_energy(1000, 6400), 975)
    check("energy small terms", zic.smooth_energy(7, 63), 7)
    energy = [[10] * 8, [100] * 8, [100] * 8, [100] * 8]
    check("flags votes 6", zic.silent_flags(energy, 1, 6), 0x1)
    check("flags votes 0", zic.silent_flags(energy, 1, 0), 0xF)
    check("flags votes 9", zic.silent_flags(energy, 1, 9), 0x0)
    energy[0] = [50] * 8
    check("flags strict compare", zic.silent_flags(energy, 1, 1), 0x0)
    energy[0] = [1 << 31] * 8
    energy[1] = [(1 << 31) + 1] * 8
    check("flags 40-bit compare", zic.silent_flags(energy, 7, 8), 0xC)


def check_power_and_step():
    power = zic.reference_power([(100, -200), (0, 0), (3, 4)])
    check("reference power", power, 50025)
    check("power first frame", zic.smooth_power(0, power), 1563)
    check("power smoothing", zic.smooth_power(1000, power), 2438)
    check("step divide", zic.step_gain(8, 16, 2438, (100, -100)), (6170, -6170))
    check("step clamp", zic.step_gain(32, 1, 0, (-32768, 1)), (-131071, 4096))
    check("step zero error", zic.step_gain(32, 1, 0, (0, 0)), (0, 0))


def check_filter():
    check("operand shift", zic.coefficient_operand((-1048577, 3145728)), (-1025, 3072))
    check("filter unity", zic.filter_sum([(16384, 0)], [(1000, -500)]), (1000, -500))
    check("filter floor", zic.filter_sum([(-1025, 3072)], [(2000, 1000)]), (-313, 312))
    check("filter saturation", zic.filter_sum([(131071, 0)] * 48, [(32767, 0)] * 48), (32767, 0))
    check("error saturation", zic.error_sample((32767, -32768), (-313, 312)), (32767, -32768))


def check_update(update, label, report=check):
    result = update((0, 0), (6170, -6170), (100, -200))
    first = report(f"update conjugate ({label})", result, (57843, 19281))
    limit = (1 << 27) - 100
    result = update((limit, -limit + 95), (131071, -131071), (32767, 0))
    second = report(f"update sat28 ({label})", result, ((1 << 27) - 1, -(1 << 27)))
    return first and second


def run_two_frames(faults):
    # Let seat 0 hear seat 1 in band 0 only, with zone 0 always adapting
    model = zic.ZicModel(faults)
    model.write(1, 0x04, 0x01)
    frame = frame_transfers({(0, 0): (4096, -2048), (0, 1): (4096, -2048),
                             (0, 2): (8192, 4096), (0, 3): (8192, 4096)})
    return model.run([], frame + frame)


def check_two_frames(results, label, report=check):
    if not report(f"two frames count ({label})", len(results), 2):
        return False
    first = zic.join_word(results[0].errors[0][0])
    second = zic.join_word(results[1].errors[0][0])
    first_ok = report(f"frame 0 error ({label})", f"{first:08x}", "1000f800")
    second_ok = report(f"frame 1 error ({label})", f"{second:08x}", "0c1af9f4")
    return first_ok and second_ok


def check_bad_model():
    # Drop the conjugate and expect the known answers to reject it
    wrong = lambda coefficient, gain, sample: zic.update_coefficient(coefficient, gain, sample, False)
    unit = check_update(wrong, "no conjugate", probe)
    end_to_end = check_two_frames(run_two_frames({"no_conjugate"}), "no conjugate", probe)
    check("unit known answer rejects missing conjugate", unit, False)
    check("end-to-end known answer rejects missing conjugate", end_to_end, False)


def check_ingress():
    model = zic.ZicModel()
    loud = frame_transfers({(band, mic): (20000, 0) for band in range(8) for mic in (2, 3)})
    quiet = frame_transfers({})

    # Cut inside group 1 before seat 1 forms the band 7 beam
    results = model.run([], loud[:59])
    check("cut gives no frame", len(results), 0)
    check("cut keeps group 0 energy", model.energy[1][0], (4 * 20000 * 20000) >> 6)
    check("cut leaves group 1 energy", model.energy[1][1], 0)

    # Restart at once with tag 0
    results = model.run([], quiet)
    check("cut frame count", len(results), 1)
    check("cut frame number", results[0].number, 0)
    check("cut tag errors", model.tag_errors, 1)
    check("retry decays group 0 energy", model.energy[1][0], 25000000 - 3125000)
    check("retry clears partial sum", model.energy[1][1], 0)
    check("cut beams overwritten", model.history[1][0][0], (0, 0))

    # Send a stray tag while idle, then a wrong tag mid-frame
    model.transfer(0x05, 0)
    model.transfer(0x00, 0)
    check("stray tag error", model.tag_errors, 2)
    results = model.run([], loud[:100] + [(0x63, 0)] + loud[101:] + quiet)
    check("wrong tag frame count", len(results), 1)
    check("wrong tag frame number", results[0].number, 1)
    check("wrong tag errors", model.tag_errors, 4)


def check_registers():
    model = zic.ZicModel()
    model.write(1, 0x02, 0xFF)
    model.write(1, 0x03, 0x00)
    model.write(0, 0x02, 0xFF)
    check("mu bound", model.read(1, 0x02), 32)
    check("delta bound", model.read(1, 0x03), 1)
    check("silence shift bits", model.read(0, 0x02), 7)
    check("read-only write", model.write(0, 0x04, 1), zic.STATUS_ERROR)
    for address, value in zip(range(0x11, 0x15), (0x78, 0x56, 0x34, 0x12)):
        model.write(0, address, value)
    model.write(0, 0x10, 0x81)
    model.write(0, 0x15, 0x01)
    check("weight write", model.weights[0x81], 0x12345678)
    check("weight default", model.weights[0x80], 0x40000000)


def main():
    print("saturation and words")
    check_saturation()
    print("beamformer")
    check_beam()
    print("energy and flags")
    check_energy()
    print("power and step")
    check_power_and_step()
    print("filter and error")
    check_filter()
    print("coefficient update")
    check_update(zic.update_coefficient, "model")
    print("two frames end to end")
    check_two_frames(run_two_frames(()), "model")
    print("corrupted model")
    check_bad_model()
    print("ingress")
    check_ingress()
    print("registers")
    check_registers()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
