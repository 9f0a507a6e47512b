"""Model tests of lost and extra beats against the rules of the interface specification, section Framing."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from test_model import hits, model, sparse_scene, summaries  # noqa: E402


def test_lost_tlast_beat_joins_two_source_tiles():
    lost, joined, good = sparse_scene(52), sparse_scene(53), sparse_scene(54)
    expected = model.tile_hits(good, model.RESET_CONFIG, 1)
    assert expected
    beats = model.tile_beats(lost)[:-1] + model.tile_beats(joined) + model.tile_beats(good)
    output = model.run_stream(beats)
    assert [(s["sequence"], s["framing"], s["sent"]) for s in summaries(output)] == [(0, 1, 0), (1, 0, len(expected))]
    assert hits(output) == expected


def test_lost_tlast_beats_in_alternate_tiles():
    # ten source tiles; the first, third, fifth, seventh and ninth lose their tlast beat
    beats = []
    for k in range(10):
        tile = model.tile_beats(sparse_scene(60 + k))
        beats += tile[:-1] if k % 2 == 0 else tile
    output = model.run_stream(beats)
    assert [(s["sequence"], s["framing"]) for s in summaries(output)] == [(k, 1) for k in range(5)]
    assert hits(output) == []


def test_extra_beat_between_tiles_costs_the_next_tile():
    first, second, good = (sparse_scene(seed) for seed in (70, 71, 72))
    extra = model.tile_beats(second)[0]
    output = model.run_stream(model.tile_beats(first) + [extra] + model.tile_beats(second) + model.tile_beats(good))
    assert [(s["sequence"], s["framing"]) for s in summaries(output)] == [(0, 0), (1, 1), (2, 0)]
    expected = model.tile_hits(first, model.RESET_CONFIG, 0) + model.tile_hits(good, model.RESET_CONFIG, 2)
    assert hits(output) == expected


def test_extra_tlast_beat_inside_a_tile_splits_it():
    split, good = model.tile_beats(sparse_scene(73)), sparse_scene(74)
    beats = split[:3000] + [split[-1]] + split[3000:] + model.tile_beats(good)
    output = model.run_stream(beats)
    assert [(s["sequence"], s["framing"]) for s in summaries(output)] == [(0, 1), (1, 1), (2, 0)]
    assert hits(output) == model.tile_hits(good, model.RESET_CONFIG, 2)


def test_extra_tlast_beat_after_a_tile_costs_no_tile():
    first, second = sparse_scene(75), sparse_scene(76)
    beats = model.tile_beats(first)
    output = model.run_stream(beats + [beats[-1]] + model.tile_beats(second))
    assert [(s["sequence"], s["framing"]) for s in summaries(output)] == [(0, 0), (1, 1), (2, 0)]
    expected = model.tile_hits(first, model.RESET_CONFIG, 0) + model.tile_hits(second, model.RESET_CONFIG, 2)
    assert expected and hits(output) == expected
