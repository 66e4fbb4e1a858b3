"""Hand-worked checks of the reference model."""

import filecmp
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import flint_model as model  # noqa: E402
import make_cases  # noqa: E402

COMMITTED_CASES = make_cases.CASES_DIR


def event_words(hits, last_tag=15):
    """(tag, coordinate) pairs to hit words, closed by a tag-15 word."""
    words = [model.hit_word(0, tag, x, n) for n, (tag, x) in enumerate(hits)]
    words.append(model.hit_word(1, last_tag, 0))
    return words


# a straight case-0 track: a = 0, b = 200, c = 0
STRAIGHT = [(0, -100), (0, 5000), (3, -85), (4, 0), (7, 15), (8, 100), (11, 115)]


def test_straight_track_word_and_trailer():
    results, counters = model.run(event_words(STRAIGHT))
    result = results[0]

    # cut is tag-0 entry 1, so only entry 0 seeds case 0 and no tag-3 hit reaches case 1
    assert result.cut == 5000
    assert result.case_candidates == (1, 0)

    # predictions -86, 14 and 114 find the x2 hits within one unit, no stereo hit gives peak 0
    track = result.tracks[0]
    assert track.indices == [0, 0, 0, 0, 0, 0]
    assert track.missing == 7
    assert not track.near_cut
    assert track.word == 0x0380000000000000
    assert result.trailer == 1 << 63 | 1 << 50 | 1 << 41
    assert counters["hits_loaded"] == 7
    assert counters["tracks"] == 1


def test_prediction_floor_and_saturation():
    candidate = {"a": 0, "b": 200, "c": 0}
    assert model.predict(candidate, -218, 185) == -86
    assert model.predict(candidate, 38, 6) == 14
    assert model.predict({"a": 32760, "b": 200, "c": 0}, 294, 339) == 32767
    assert model.predict({"a": -32760, "b": 200, "c": 0}, -218, 185) == -32768


def test_eighth_probe_reads_index_127():
    layer = list(range(0, 1280, 10))
    pos, probed = model.bisect(layer, 1275)
    assert probed == [63, 95, 111, 119, 123, 125, 126, 127]
    assert pos == 127
    assert model.nearest(layer, 1275) == (127, 5)

    # entries past the count read as +32767
    pos, probed = model.bisect([5, 9], 100)
    assert pos == 2
    assert model.nearest([5, 9], 100) == (1, 91)
    assert model.nearest([], 100) is None


def test_missing_x_hit_gives_five_hit_track():
    hits = [h for h in STRAIGHT if h[0] != 7]
    track = model.run(event_words(hits))[0][0].tracks[0]
    assert track.missing == 3
    assert track.indices[3] == 0

    # two missing layers: no track
    hits = [h for h in STRAIGHT if h[0] not in (7, 11)]
    assert model.run(event_words(hits))[0][0].tracks == []


def test_case1_drop_rules():
    # tag-0 hits -8 and 6: m = 1, cut = 6, case 0 seeds from entry 0 and case 1 finds it below m
    base = [(3, -6), (7, 1), (11, 8), (4, 0), (8, 0)]
    results, _ = model.run(event_words(base + [(0, -8), (0, 6)]))
    result = results[0]
    assert result.cut == 6
    assert [t.case for t in result.tracks] == [0]
    assert result.case1_duplicates == 1

    # tag-0 hits far from the prediction: case 1 keeps the track with layer 0 missing
    results, _ = model.run(event_words(base + [(0, -9000), (0, -8990)]))
    track = results[0].tracks[0]
    assert track.case == 1 and track.missing == 0


def test_stereo_bin_and_window_limit():
    config = model.Config()
    candidate = {"a": 0, "b": 0, "c": 0}
    event = model.Event(0)

    # u - p = 500 at K0 = 38: (500 * 38) >> 12 = 4, so bin 36
    event.layers[1] = [(500, 0)]
    assert model.y_line(candidate, 0, event, config) == (36, 1, 0)

    # u - p = -500: floor of -4.6 is -5, so bin 27
    event.layers[1] = [(-500, 0)]
    assert model.y_line(candidate, 0, event, config) == (27, 1, 0)

    # seventeen entries: sixteen converted, the window counted once
    event.layers[1] = [(500 + k, 0) for k in range(17)]
    assert model.y_line(candidate, 0, event, config) == (36, 15, 1)


def test_load_counters():
    words = [model.hit_word(0, 4, k, 0) for k in range(130)]
    words += [model.hit_word(0, 12, 0), model.hit_word(0, 15, 0), model.hit_word(1, 14, 0)]
    words += [model.hit_word(1, 15, 0)]
    _, counters = model.run(words)
    assert counters["events"] == 2
    assert counters["hits_loaded"] == 128
    assert counters["hits_overflow"] == 2
    assert counters["hits_invalid"] == 2


def clone_pair():
    common = dict(case=0, candidate=0, missing=7, near_cut=True, y_valid=True, y_bin=32, y_peak=6)
    first = model.Track(indices=[1, 2, 3, 4, 5, 6], **common)
    second = model.Track(indices=[9, 2, 3, 4, 5, 9], **common)
    first.word, second.word = 1, 2
    return first, second


def test_clone_filter_drops_one_of_a_pair():
    first, second = clone_pair()
    assert first.shares_with(second) == 4
    sent, dropped = model.clone_filter([first, second])
    assert sent == [first] and dropped == 1
    assert model.check_sent([first, second], [2]) == []


def test_check_fails_on_bad_output():
    first, second = clone_pair()
    assert model.check_sent([first, second], [1, 2]) == ["clones 0000000000000001 and 0000000000000002 both sent"]
    assert model.check_sent([first, second], []) != []
    assert model.check_sent([first, second], [1, 7])[0] == "track word 0000000000000007 is not in the model's list"


def test_read_hex_rejects_wrong_count(tmp_path):
    path = tmp_path / "bad.hits.hex"
    path.write_text("// generated\n3\n1\n2\n")
    with pytest.raises(ValueError):
        model.read_hex(path)


def test_config_from_event(tmp_path):
    writes = [(2, model.ADDR_SEARCH, 64 << 16)]
    words = event_words(STRAIGHT) * 3
    results, _ = model.run(words, writes)
    assert [len(r.tracks) for r in results] == [1, 1, 0]


# wide curvature

def curved_event(c, offset):
    """A case-0 seed of curvature c whose three x2 hits lie at offset from their predictions."""
    xf = -100
    xl = 100 + c % 2
    xm = (xf + xl - c) // 2
    candidate = {"a": xm, "b": xl - xf, "c": c}
    assert xf + xl - 2 * xm == c
    hits = [(0, xf), (0, 5000), (4, xm), (8, xl)]
    for i, tag in enumerate((3, 7, 11)):
        hits.append((tag, model.predict(candidate, *model.DEFAULT_GEOMETRY[0][i]) + offset))
    return event_words(hits)


def tracks_found(c, offset, revision, tol_search=16):
    writes = [(0, model.ADDR_SEARCH, tol_search | 64 << 16)]
    results, _ = model.run(curved_event(c, offset), writes, revision)
    assert results[0].case_candidates == (1, 0)
    return len(results[0].tracks)


def test_wide_curvature_rule():
    config = model.Config(tol_search=4095)
    for c in (32, -32, 0):
        assert model.search_tolerance({"c": c}, config, "eco1") == 4095
    for c in (33, -33, 131070):
        assert model.search_tolerance({"c": c}, config, "eco1") == 8190
        assert model.search_tolerance({"c": c}, config, "eco") == 8190
        assert model.search_tolerance({"c": c}, config, "base") == 4095


@pytest.mark.parametrize("c", [32, -32, 33, -33])
def test_wide_curvature_found_test(c):
    wide = abs(c) > 32

    # default tol_search of 16: 17 away is found only with the double, 33 away never
    assert tracks_found(c, -17, "base") == 0
    assert tracks_found(c, -17, "eco1") == int(wide)
    assert tracks_found(c, -17, "eco") == int(wide)
    assert tracks_found(c, 32, "eco1") == int(wide)
    assert tracks_found(c, -33, "eco1") == 0
    assert tracks_found(c, 16, "base") == 1
    assert tracks_found(c, 16, "eco1") == 1


@pytest.mark.parametrize("c", [32, 33, -33])
def test_doubled_tolerance_does_not_wrap(c):
    wide = abs(c) > 32
    assert tracks_found(c, -4095, "base", 4095) == 1
    assert tracks_found(c, -4096, "base", 4095) == 0
    assert tracks_found(c, -4096, "eco1", 4095) == int(wide)
    assert tracks_found(c, -8190, "eco1", 4095) == int(wide)
    assert tracks_found(c, -8191, "eco1", 4095) == 0


def test_case1_duplicate_rule_takes_the_doubled_tolerance():
    # case-1 seed -100, -17, 100: c = 34, its tag-0 prediction p0 is -110
    candidate = {"a": -17, "b": 200, "c": 34}
    p0 = model.predict(candidate, *model.DEFAULT_GEOMETRY[1][0])
    p2 = model.predict(candidate, *model.DEFAULT_GEOMETRY[1][1])
    p4 = model.predict(candidate, *model.DEFAULT_GEOMETRY[1][2])
    assert p0 == -110

    # tag-0 entry m - 1 = 0 lies 20 from p0, the found entry 1 (the cut) lies 5 from it
    hits = [(3, -100), (7, -17), (11, 100), (0, p0 - 20), (0, p0 + 5), (4, p2), (8, p4)]
    for revision, duplicates in (("base", 0), ("eco1", 1), ("eco", 1)):
        result = model.run(event_words(hits), revision=revision)[0][0]
        assert result.case1_duplicates == duplicates
        assert [t.case for t in result.tracks].count(1) == 1 - duplicates


def test_hits_dropped_in_eco_counters():
    overflow = [model.hit_word(0, 4, k, 0) for k in range(129)] + [model.hit_word(1, 15, 0)]
    invalid = [model.hit_word(0, 12, 0), model.hit_word(1, 15, 0)]
    for revision in ("eco", "eco3"):
        assert model.run(overflow, revision=revision)[1]["hits_dropped"] == 1
        assert model.run(invalid, revision=revision)[1]["hits_dropped"] == 0
    assert "hits_dropped" not in model.run(overflow, revision="eco1")[1]
    assert "hits_dropped" not in model.run(overflow)[1]
    with pytest.raises(ValueError):
        model.run(overflow, revision="eco2")


def test_load_status_read():
    overflow = [model.hit_word(0, 4, k, 0) for k in range(129)] + [model.hit_word(1, 15, 0)]
    overflow_address = model.ADDR_COUNTERS + 4 * model.COUNTER_NAMES.index("hits_overflow")
    counters = model.run(overflow, revision="eco")[1]
    assert model.core_read(model.ADDR_LOAD_STATUS, counters, "eco") == (0, 1)
    assert model.core_read(overflow_address, counters, "eco") == (0, 1)

    # in reset the bit reads 0 without an error, while a counter read fails
    assert model.core_read(model.ADDR_LOAD_STATUS, counters, "eco", core_in_reset=True) == (0, 0)
    assert model.core_read(overflow_address, counters, "eco", core_in_reset=True) == (1, 0)

    # before revision eco the address is unlisted
    for revision in ("base", "eco1"):
        counters = model.run(overflow, revision=revision)[1]
        assert model.core_read(model.ADDR_LOAD_STATUS, counters, revision) == (0, 0)
        assert model.core_read(model.ADDR_LOAD_STATUS, counters, revision, core_in_reset=True) == (0, 0)
    with pytest.raises(ValueError):
        model.core_read(model.ADDR_STATUS, counters)


def test_revision_on_the_command_line(tmp_path, capsys):
    words = curved_event(33, -17)
    path = tmp_path / "curved.hits.hex"
    path.write_text("".join(f"{w:x}\n" for w in [len(words)] + words))
    model.main([str(path)])
    assert "tracks 0" in capsys.readouterr().out
    model.main([str(path), "--revision", "eco"])
    out = capsys.readouterr().out
    assert "tracks 1" in out and "hits_dropped 0" in out


def test_base_revision_unchanged(monkeypatch):
    # the default is base, and base gives what eco1 gives with no candidate ever wide
    words = model.read_hex(COMMITTED_CASES / "workload.hits.hex")
    writes = model.read_config(COMMITTED_CASES / "workload.config.hex")
    base = model.run(words, writes, "base")
    assert base == model.run(words, writes)
    assert list(base[1]) == list(model.COUNTER_NAMES)
    monkeypatch.setattr(model, "WIDE_CURVATURE", 1 << 20)
    assert model.run(words, writes, "eco1") == base


def committed_runs():
    """Every committed case with each revision that it has expected files for."""
    for path in sorted(COMMITTED_CASES.glob("*.hits.hex")):
        name = path.name.removesuffix(".hits.hex")
        for revision, suffix in make_cases.EXPECT_SUFFIX.items():
            if (COMMITTED_CASES / f"{name}{suffix}.expect.hex").exists():
                yield path, name, revision, suffix


def test_cases_regenerate_byte_for_byte(tmp_path, monkeypatch):
    monkeypatch.setattr(make_cases, "CASES_DIR", tmp_path)
    monkeypatch.setattr(sys, "argv", ["make_cases.py"])
    make_cases.main()
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == sorted(p.name for p in COMMITTED_CASES.iterdir())
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, COMMITTED_CASES, names, shallow=False)
    assert mismatch == [] and errors == []


def test_committed_cases_pass_their_own_checks():
    runs = list(committed_runs())
    assert {revision for _, _, revision, _ in runs} == {"base", "eco1", "eco3"}
    for path, name, revision, suffix in runs:
        writes = model.read_config(COMMITTED_CASES / f"{name}.config.hex")
        results, counters = model.run(model.read_hex(path), writes, revision)
        assert model.read_hex(COMMITTED_CASES / f"{name}{suffix}.expect.hex") == model.expect_words(results)
        assert model.read_hex(COMMITTED_CASES / f"{name}{suffix}.counters.hex") == \
            [counters[n] for n in model.COUNTER_NAMES]
        for result in results:
            assert model.check_sent(result.tracks, [t.word for t in result.sent]) == []
            if name != "near_cut_full":
                assert sum(t.near_cut for t in result.tracks) <= 16


# dead x layers

def dead_run(hits, x_dead, revision="eco3"):
    result = model.run(event_words(hits), [(0, model.ADDR_X_DEAD, x_dead)], revision)[0][0]
    return result, [t.word for t in result.tracks]


def test_x_dead_register():
    config = model.Config().written(model.ADDR_X_DEAD, 0xFFFF_FFFF)
    assert config.x_dead == 0x3F
    assert config.written(model.ADDR_X_DEAD, 0xFFFF_FFC0).x_dead == 0
    assert config.written(model.ADDR_X_DEAD, 0x29) == model.Config(x_dead=0x29)

    # X_DEAD is staged with the rest of the set, and unlisted before eco3
    schedule = model.config_schedule([(0, model.ADDR_SEARCH, 20), (0, model.ADDR_X_DEAD, 0x02),
                                      (2, model.ADDR_X_DEAD, 0x41)])
    assert schedule == [(0, model.Config(tol_search=20, margin=0, x_dead=0x02)),
                        (2, model.Config(tol_search=20, margin=0, x_dead=0x01))]
    hits = [h for h in STRAIGHT if h[0] != 3]
    for revision in ("base", "eco1", "eco"):
        assert dead_run(hits, 0x02, revision) == dead_run(hits, 0, revision)


def test_dead_odd_layer_seeds_case0_everywhere():
    # the track's tag-0 hit is the median entry, so case 0 seeds it only when every entry seeds
    hits = [(0, -9000)] + [h for h in STRAIGHT if h[0] not in (0, 3)] + [(0, -100)]
    result, words = dead_run(hits, 0)
    assert result.cut == -100 and result.case_candidates == (0, 0) and words == []
    result, words = dead_run(hits, 0x02)
    assert result.cut == -100 and result.case_candidates == (1, 0)

    # missing layer 1, index 1 for the tag-0 hit, near the cut that is its own hit
    assert words == [1 << 55 | 1]
    assert result.tracks[0].near_cut


def test_dead_even_layer_seeds_case1_everywhere():
    # STRAIGHT is a case-1 track too: X_DEAD 0x01 leaves case 0 without seeds and the cut at -32768
    result, words = dead_run(STRAIGHT, 0x01)
    assert result.cut == model.COORD_MIN and result.case_candidates == (0, 1)
    assert words == [1 << 58 | 7 << 55]
    assert not result.tracks[0].near_cut and result.case1_duplicates == 0
    assert dead_run(STRAIGHT, 0)[1] == [0x0380000000000000]

    # dead layers in both sets keep the split
    result, words = dead_run(STRAIGHT, 0x03)
    assert result.cut == 5000 and result.case_candidates == (1, 0) and words == [0x0380000000000000]


@pytest.mark.parametrize("x_dead, word", [
    (0x00, None),
    (0x02, 5 << 55 | 1 << 42),
    (0x08, None),
    (0x0A, 5 << 55 | 1 << 42),
    (0x20, 1 << 55 | 1 << 43),
    (0x22, 1 << 55 | 1 << 43),
    (0x2A, 1 << 55 | 1 << 43),
])
def test_accept_rule_with_one_searched_hit(x_dead, word):
    # a case-0 seed with its tag-7 hit alone (x layer 3); a dead layer counts, the dead layer's own hit once
    hits = [h for h in STRAIGHT if h[0] not in (3, 11)]
    assert dead_run(hits, x_dead)[1] == ([] if word is None else [word])


def test_no_searched_hit_is_never_accepted():
    hits = [h for h in STRAIGHT if h[0] not in (3, 7, 11)]
    for x_dead in (0x0A, 0x22, 0x2A, 0x3F):
        assert dead_run(hits, x_dead)[1] == []


def test_dead_layer_hit_reported():
    # X_DEAD 0x08 with every hit present gives today's word, and without tag 3 layer 1 is named as today
    assert dead_run(STRAIGHT, 0x08)[1] == [0x0380000000000000]
    hits = [h for h in STRAIGHT if h[0] != 3]
    assert dead_run(hits, 0x08)[1] == dead_run(hits, 0)[1] == [1 << 55]


def test_hitless_layers_of_bits_43_42():
    def track(case, missing, flags):
        return model.Track(case, 0, [0] * 6, missing, False, False, 0, 0, other_missing=flags)

    assert track(0, 5, 1).hitless_layers() == {1, 5}
    assert track(0, 1, 2).hitless_layers() == {1, 5}
    assert track(0, 3, 2).hitless_layers() == {3, 5}
    assert track(1, 2, 2).hitless_layers() == {2, 4}
    assert track(1, 4, 1).hitless_layers() == {0, 4}
    assert track(1, 7, 0).hitless_layers() == set()
    assert model.track_word(track(1, 4, 2), 0) == 1 << 58 | 4 << 55 | 1 << 43


def test_clone_filter_skips_layers_without_a_hit():
    # two near-cut tracks missing x layers 1 and 5 that share three real hits and index 0 at layer 1
    common = dict(case=0, candidate=0, missing=5, near_cut=True, y_valid=False, y_bin=0, y_peak=0)
    first = model.Track(indices=[1, 0, 2, 3, 4, 0], other_missing=1, **common)
    second = model.Track(indices=[2, 0, 2, 3, 4, 0], other_missing=1, **common)
    first.word, second.word = 1, 2
    assert first.shares_with(second) == 3
    assert model.clone_filter([first, second]) == ([first, second], 0)

    # with the second track's layer-1 hit at index 0 the count stays at three
    second.other_missing = 0
    assert first.shares_with(second) == 3
    first.other_missing = 0
    assert first.shares_with(second) == 4
    assert model.clone_filter([first, second]) == ([first], 1)


def test_eco3_gives_the_eco_words_on_x_dead_zero():
    for path, name, revision, suffix in committed_runs():
        if revision != "eco1":
            continue
        words = model.read_hex(path)
        writes = model.read_config(COMMITTED_CASES / f"{name}.config.hex")
        assert model.run(words, writes, "eco3") == model.run(words, writes, "eco"), name
