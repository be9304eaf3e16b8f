"""Checks of the reference model against floating point and against the committed cases."""

import contextlib
import io
import math
import pathlib
import random
import sys
import tempfile

import numpy as np

MODEL_FOLDER = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_FOLDER))
import aclr_model as model  # noqa: E402
import make_cases  # noqa: E402

CASES = MODEL_FOLDER.parent / "tests" / "cases"


def random_buffer(seed, amplitude):
    rng = random.Random(seed)
    return [model.pack(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(model.SAMPLES)]


def transform_error(buffer, twiddle, schedule):
    """Largest and RMS distance between the model's transform and the scaled numpy FFT, in LSBs."""
    samples = np.array([complex(*model.unpack(w)) for w in buffer])
    reference = np.fft.fft(samples) / (1 << bin(schedule).count("1"))
    result, _ = model.transform(buffer, twiddle, schedule)
    errors = np.array([abs(complex(*model.unpack(word)) - reference[model.bitreverse9(address)])
                       for address, word in enumerate(result)])
    return errors.max(), math.sqrt(np.mean(errors ** 2))


# Farrow subfilters

def test_farrow_tables_are_rounded_inverse_vandermonde():
    for order, taps in model.FARROW_TAPS.items():
        vandermonde = np.array([[k ** j for j in range(order + 1)] for k in taps], dtype=float)
        expected = np.round(np.linalg.inv(vandermonde) * 16384).astype(int)
        assert expected.tolist() == [list(row) for row in model.FARROW_H[order]], order


# Transform and accumulate

def test_transform_matches_fft():
    twiddle = make_cases.twiddle_table()
    assert transform_error(random_buffer(1, 20000), twiddle, 0x1FF)[0] < 4.0
    assert transform_error(random_buffer(2, 2000), twiddle, 0x1F8)[0] < 4.0

    # Truncation in the early halvings grows by 2 in each later full-gain stage
    worst, rms = transform_error(random_buffer(3, 400), twiddle, 0x03F)
    assert worst < 24.0 and rms < 4.0


def test_transform_check_catches_a_wrong_twiddle_table():
    conjugated = [model.pack(*(lambda i, q: (i, -q))(*model.unpack(w))) for w in make_cases.twiddle_table()]
    assert transform_error(random_buffer(1, 20000), conjugated, 0x1FF)[0] > 100.0


def test_transform_saturation_flag():
    twiddle = make_cases.twiddle_table()
    _, clipped = model.transform(random_buffer(3, 20000), twiddle, 0x1FF)
    assert not clipped
    _, clipped = model.transform([model.pack(32767, 32767)] * model.SAMPLES, twiddle, 0x000)
    assert clipped


def test_accumulate_clips_and_flags():
    spectrum = [0xFFFF0000] * model.SAMPLES
    buffer = [model.pack(0, 0)] * model.SAMPLES
    buffer[1] = model.pack(-32768, -32768)
    assert model.accumulate(spectrum, buffer, 0)
    assert spectrum[model.bitreverse9(1)] == 0xFFFFFFFF
    assert spectrum[0] == 0xFFFF0000
    spectrum = [0] * model.SAMPLES
    assert not model.accumulate(spectrum, buffer, 15)
    assert spectrum[256] == (1 << 31) >> 15


# Reduce

def test_log2_within_a_few_lsb():
    rng = random.Random(4)
    values = list(range(1, 5000)) + [rng.randrange(1, 1 << 41) for _ in range(20000)] + [(1 << 41) - 1]
    worst = max(abs(model.log2_fixed(p) / 65536 - math.log2(p)) for p in values)
    assert worst < 4 / 65536, worst


def test_db_conversion():
    assert model.aclr_db(1000 << 20, 0, 1 << 20, 0) == round(30.0 * 256)
    assert abs(model.aclr_db(1 << 30, 18, 1 << 10, 12) - round(10 * math.log10(2 ** 26) * 256)) <= 1
    assert model.aclr_db(1 << 40, 40, 1, -7) == 32767
    assert model.aclr_db(1, -7, 1 << 40, 40) == -32768


def test_reduce_ranges_and_specification_example():
    spec_res = [0] * model.SAMPLES
    spec_ref = [0] * model.SAMPLES
    spec_noise = [0] * model.SAMPLES
    spec_res[100] = 10
    spec_noise[100] = 64
    spec_ref[510] = spec_ref[1] = 1 << 20
    ranges = {"lower": (100, 1), "main": (500, 14), "upper": (0, 0)}
    lower, upper, status, detail = model.reduce_spectra(
        spec_res, spec_ref, spec_noise, ranges, 0x1FF, 0x03F, 0, 0, 0, 0)
    assert (detail["e_pair"], detail["e_noise"], detail["lower_power"]) == (18, 12, 9)
    assert detail["main_power"] == 2 << 20
    assert upper == 32767 and status == 0b1001
    assert lower == model.aclr_db(2 << 20, 18, 9, 18)
    assert abs(lower / 256 - 10 * math.log10((2 << 20) / 9)) < 0.01
    assert model.range_bins(510, 1000) == [(510 + i) % 512 for i in range(512)]

    _, _, status, detail = model.reduce_spectra(
        spec_res, spec_ref, [4096] * model.SAMPLES, ranges, 0x1FF, 0x03F, 0, 0, 0, 0)
    assert detail["clamp_lower"] and status == 0b1101

    lower, upper, status, _ = model.reduce_spectra(
        spec_res, spec_ref, spec_noise, {"lower": (100, 1), "main": (0, 0), "upper": (0, 0)},
        0x1FF, 0x03F, 0, 0, 0, 0)
    assert (lower, upper, status) == (-32768, -32768, 0b0011)


# Registers

def test_register_reads_sign_extend():
    engine = model.Engine()
    assert engine.read(model.TRACK_GAIN_I) == 0x00010000
    engine.write(model.GAIN_INIT_I, 0x30000)
    engine.write(model.DELAY_INIT, 0x8000000)
    engine.write(model.COMMAND, model.COMMAND_LOAD_TRACK)
    assert engine.read(model.GAIN_INIT_I) == 0x30000
    assert engine.read(model.TRACK_GAIN_I) == 0xFFFF0000
    assert engine.read(model.TRACK_DELAY) == 0xF8000000
    engine.write(model.STEP, 0xFFFFFFFF)
    assert engine.read(model.STEP) == 0x00031F1F


def test_small_obs_delay_acts_as_two():
    folder = CASES / "small"
    results = []
    for obs_delay in (0, 2):
        engine = model.Engine()
        for index, (twiddle, window) in enumerate(zip(model.read_hex(folder / "twiddle.hex", 8),
                                                      model.read_hex(folder / "window.hex", 8))):
            engine.write(0x400 + 4 * index, twiddle)
            engine.write(0x800 + 4 * index, window)
        engine.write(model.OBS_DELAY, obs_delay)
        engine.write(model.COMMAND, model.COMMAND_START)
        obs = [model.decode_obs(w) for w in model.read_hex(folder / "obs_stream.hex", 7)]
        ref = [model.decode_ref(w) for w in model.read_hex(folder / "ref_stream.hex", 8)]
        engine.trigger("pair", 600, obs, ref)
        engine.trigger("noise", 9240, obs, ref)
        results.append((engine.results(), engine.memories["spec_res"]))
    assert results[0] == results[1]


# Whole cases

def test_tracking_case_converges():
    pair_counts = [count for kind, count in model.read_triggers(CASES / "tracking" / "triggers.txt")
                   if kind == "pair"]
    true_delay = np.interp(pair_counts, [pair_counts[0], pair_counts[-1]], [12.9, 13.6]) - 13
    for order in (2, 3, 4):
        history = model.run_case(CASES / "tracking", order).history
        residual_db = [10 * math.log10(entry["residual_power"]) for entry in history]

        assert history[0]["offset"] == 1 and history[0]["delay"] == 0.0
        for entry, delay in list(zip(history, true_delay))[2:]:
            assert abs(entry["delay"] - delay) < 0.05, (order, entry["delay"], delay)
        assert history[-1]["offset"] == 1
        assert residual_db[3] < residual_db[0] - 15
        assert residual_db[-1] < residual_db[0] - 15
        assert abs(complex(*history[-1]["gain"]) - (0.7 + 0.4j)) < 0.05


def test_workload_aclr_matches_floating_point():
    definitions = make_cases.case_definitions()
    kinds = definitions["workload"]["kinds"]
    transmitter = make_cases.MultiTone.band(seed=11, tones=64, bandwidth_hz=18e6, rms=0.2)
    window = 0.5 * (1 - np.cos(2 * np.pi * np.arange(model.SAMPLES) / model.SAMPLES))
    main = lower = upper = 0.0
    for kind, count in zip(kinds, make_cases.trigger_counts(kinds)):
        if kind == "pair":
            x = transmitter(np.arange(count, count + model.SAMPLES))
            linear = np.abs(np.fft.fft(x * window)) ** 2
            distortion = np.abs(np.fft.fft(x * np.abs(x) ** 2 * (-0.2 + 0.05j) * window)) ** 2
            main += sum(linear[b] for b in model.range_bins(*make_cases.MAIN))
            lower += sum(distortion[b] for b in model.range_bins(*make_cases.LOWER))
            upper += sum(distortion[b] for b in model.range_bins(*make_cases.UPPER))
    results = model.run_case(CASES / "workload").results()
    assert abs(model.signed(results["ACLR_LOWER"], 32) / 256 - 10 * math.log10(main / lower)) < 1.0
    assert abs(model.signed(results["ACLR_UPPER"], 32) / 256 - 10 * math.log10(main / upper)) < 1.0


def test_committed_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()):
            make_cases.main(["--out", scratch])
        fresh = sorted(p.relative_to(scratch) for p in pathlib.Path(scratch).rglob("*") if p.is_file())
        committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*") if p.is_file())
        assert fresh == committed
        for name in fresh:
            assert (pathlib.Path(scratch) / name).read_bytes() == (CASES / name).read_bytes(), name


if __name__ == "__main__":
    passed = failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAILED {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
