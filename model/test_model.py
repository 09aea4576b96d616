"""Concarneau-DOF model tests"""

import filecmp
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dof_model as dm  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def small_config(**changes):
    values = dict(src_width=256, src_height=16, crop_x=34, crop_y=4, crop_width=96,
                  crop_height=8, y_base=0x1000, y_stride=256 * 8 + 512, c_base=0x8000,
                  c_stride=256 * 4, dst_base=0x20000, dst_stride=256)
    values.update(changes)
    return dm.Config(**values)


def test_dither_off_rounds():
    values = np.arange(1024).reshape(4, 256)
    expected = np.minimum((values + 2) >> 2, 255)
    assert (dm.dither_plane(values, 1, enable=False) == expected).all()
    assert (dm.dither_plane(values, 2, enable=False) == expected).all()
    assert dm.dither_plane(np.array([[1023, 1021, 1022, 2]]), 1, enable=False).tolist() == [[255, 255, 255, 1]]


@pytest.mark.parametrize("level", [513, 514, 515, 100, 1000])
def test_flat_grey_average(level):
    values = np.full((64, 128), level)
    for distance in (1, 2):
        out = dm.dither_plane(values, distance)
        assert abs(out.mean() - level / 4) < 0.02
        assert set(np.unique(out)) <= {level // 4, level // 4 + 1}


def test_flat_grey_pattern():
    # Check a quarter step gives one pixel in four raised, after the first row
    out = dm.dither_plane(np.full((8, 64), 513), 1)
    assert (out[4:, 4:60] == 129).mean() == pytest.approx(0.25, abs=0.02)


def test_dither_fast_matches_reference():
    rng = np.random.default_rng(3)
    values = rng.integers(0, 1024, (70, 96))
    values[:, 40:70] = 1023
    values[4:8, :30] = 0
    for distance in (1, 2):
        for enable in (True, False):
            assert (dm.dither_fast(values, distance, enable)
                    == dm.dither_plane(values, distance, enable)).all()


def test_error_clamp():
    assert dm.quantize(1023, 16 * 31) == (255, 31)
    assert dm.quantize(1023, 0) == (255, 3)
    assert dm.quantize(0, -16 * 32) == (0, -32)
    assert dm.quantize(2, 0) == (1, -2)

    # Check a 1023 run saturates and still gives 255 everywhere
    values = np.full((6, 40), 1023)
    assert (dm.dither_plane(values, 1) == 255).all()


def test_unit_phase_passes_chroma():
    rng = np.random.default_rng(4)
    cfg = small_config(coef=((0, 64, 0, 0), (0, 64, 0, 0)))
    chroma = rng.integers(0, 1024, (8, 256))
    c10 = dm.upsample_chroma(cfg, chroma)
    columns = slice(cfg.crop_x, cfg.crop_x + cfg.crop_width)
    for y in range(cfg.crop_height):
        t = (cfg.crop_y + y) // 4
        b = 2 * t - 1 + (y % 4 >= 2)
        assert (c10[y] == chroma[b + 1, columns]).all()


def test_edge_rows_replicated():
    cfg = small_config(crop_y=0, crop_height=16)
    chroma = np.arange(8)[:, None].repeat(256, axis=1) * 100 + 50
    assert dm.filter_rows(cfg, 0)[0] == [0, 0, 1, 2]
    assert dm.filter_rows(cfg, 1)[0] == [0, 0, 1, 2]
    assert dm.filter_rows(cfg, 2)[0] == [0, 1, 2, 3]
    assert dm.filter_rows(cfg, 13)[0] == [5, 6, 7, 7]
    assert dm.filter_rows(cfg, 14)[0] == [6, 7, 7, 7]
    top = dm.upsample_chroma(small_config(crop_y=0, crop_height=16, coef=((64, 0, 0, 0),) * 2), chroma)
    bottom = dm.upsample_chroma(small_config(crop_y=0, crop_height=16, coef=((0, 0, 0, 64),) * 2), chroma)
    assert top[0:2, 0].tolist() == [50, 50]
    assert bottom[12:16, 0].tolist() == [750, 750, 750, 750]


def test_filter_rounding_and_clamp():
    cfg = small_config(crop_y=4, crop_height=4, coef=((0, 65, 0, 0), (-128, 0, 0, 0)))
    chroma = np.full((8, 256), 1023)
    c10 = dm.upsample_chroma(cfg, chroma)
    assert c10[0, 0] == 1023 and c10[1, 0] == 0
    chroma = np.full((8, 256), 31)
    cfg = small_config(crop_y=4, crop_height=4, coef=((0, 1, 1, 0), (0, 1, 0, 0)))
    c10 = dm.upsample_chroma(cfg, chroma)
    assert c10[0, 0] == 1 and c10[1, 0] == 0


def test_taps_kept():
    coef = ((1, 2, 3, 4), (5, 6, 7, 8))
    assert dm.kept_taps(coef, 3) == ((1, 2, 3, 0), (5, 6, 7, 0))
    assert dm.kept_taps(coef, 2) == ((0, 2, 3, 0), (0, 6, 7, 0))


def test_tile_round_trip():
    rng = np.random.default_rng(5)
    cfg = small_config(crop_x=0, crop_y=0, crop_width=256, crop_height=16)
    luma = rng.integers(0, 1024, (16, 256))
    chroma = rng.integers(0, 1024, (8, 256))
    memory = dm.Memory()
    memory.load(dm.pack_frame(cfg, luma, chroma, rng.integers(0, 64, luma.shape),
                              rng.integers(0, 64, chroma.shape)))
    fetched_luma, fetched_chroma = dm.fetch_planes(cfg, memory)
    assert (fetched_luma == luma).all() and (fetched_chroma == chroma).all()

    # Check beat 5 of a luma tile: row 1, columns 16 to 31
    raw = memory.read(cfg.y_base + 2 * cfg.y_stride + 3 * 512 + 5 * 32, 32)
    samples = np.frombuffer(raw, dtype="<u2") >> 6
    assert (samples == luma[9, 3 * 64 + 16:3 * 64 + 32]).all()


def test_tile_reads():
    cfg = small_config()
    reads = dm.tile_reads(cfg)
    steps = sorted({read.step for read in reads})
    assert steps == [-1, 0, 1, 2]
    assert [(r.kind, r.row, r.column) for r in reads if r.step == -1] == [
        ("chroma", 0, 0), ("chroma", 0, 1), ("chroma", 0, 2)]
    assert [(r.kind, r.row, r.column) for r in reads if r.step == 2][:2] == [
        ("luma", 2, 0), ("chroma", 3, 0)]
    assert all(r.kind == "luma" for r in reads if r.step == 3)
    first = reads[6]
    assert (first.step, first.address, first.arid, first.arlen) == (1, cfg.y_base + cfg.y_stride, 0, 15)
    assert (reads[7].address, reads[7].arid, reads[7].arlen) == (cfg.c_base + 2 * cfg.c_stride, 1, 7)

    late = small_config(crop_y=8, crop_height=8)
    assert sorted({read.step for read in dm.tile_reads(late)}) == [0, 1, 2, 3]
    bottom = small_config(crop_y=8, crop_height=8, crop_x=0, crop_width=32)
    assert [(r.kind, r.row) for r in dm.tile_reads(bottom) if r.step == 3] == [("luma", 3)]


def test_register_round_trip():
    cfg = small_config(coef=((-128, 127, 0, -1), (5, -6, 70, -9)), dither=False,
                       y_base=0x12_3456_7800, dst_base=0xAB_0000_0040)
    regs = dm.to_registers(cfg)
    assert regs[0x038] == 256 | (16 << 16)
    assert regs[0x03C] == 34 | (4 << 16)
    assert regs[0x024] == 0x12 and regs[0x020] == 0x3456_7800
    assert regs[0x060] == 0xFF00_7F80
    assert dm.from_registers(regs) == cfg
    assert dm.config_from_words(dm.register_words(cfg)) == cfg
    assert dm.coef_word(dm.DEFAULT_COEF[1]) == 0xFC2424FC


def test_write_order():
    cfg = small_config(crop_width=64, crop_height=4)
    rows = [(cfg.dst_base + y * cfg.dst_stride, bytes([y]) * 128) for y in range(4)]
    bursts = dm.write_bursts(cfg, rows)
    assert [address - cfg.dst_base for address, _ in bursts] == [0, 256, 512, 768, 64, 320, 576, 832]


def test_limits():
    assert dm.limit_violations(small_config()) == []
    assert dm.limit_violations(small_config(crop_width=240)) == ["crop width"]
    assert dm.limit_violations(small_config(crop_y=2)) == ["crop origin"]


def test_cases_regenerate(tmp_path):
    names = gen_cases.generate(str(tmp_path))
    for name in ["cases.txt"] + [f"{n}_{kind}.memh" for n in names for kind in ("regs", "src", "dst")]:
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name


@pytest.mark.parametrize("dither", [False, True])
def test_mono_forces_chroma(dither):
    rng = np.random.default_rng(5)
    luma = rng.integers(0, 1024, size=(16, 256))
    chroma = rng.integers(0, 1024, size=(8, 256))
    colour = dm.process_planes(small_config(dither=dither), luma, chroma)
    mono = dm.process_planes(small_config(dither=dither, mono=True), luma, chroma)
    for (address, line), (mono_address, mono_line) in zip(colour, mono):
        assert address == mono_address
        assert mono_line[0::2] == line[0::2]
        assert set(mono_line[1::2]) == {0x80}
    assert any(set(line[1::2]) != {0x80} for _, line in colour)


def test_mono_register_by_revision():
    regs = dm.to_registers(small_config(mono=True))
    assert regs[0x050] == 0x3
    assert dm.from_registers(regs).mono
    assert not dm.from_registers(regs, revision=1).mono
