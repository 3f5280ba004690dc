# Link framing and training words
import numpy as np

from dpd import link

TRAINING = (0xED48, 0xED28, 0xED24, 0xED18, 0xED14, 0xED12,
            0xECA8, 0xECA4, 0xECA2, 0xEC98, 0xEC94, 0xEC92)


def rotations(word):
    return {((word << s) | (word >> (16 - s))) & 0xFFFF for s in range(16)}


def test_training_words_are_the_agreed_list():
    assert tuple(link.TRAINING_WORDS) == TRAINING
    assert link.training_frames(3).tolist() == [list(TRAINING)] * 3
    assert link.training_frames(2, lanes=6).tolist() == [list(TRAINING[:6])] * 2


def test_training_word_properties():
    seen = set()
    for word in TRAINING:
        turns = rotations(word)
        assert len(turns) == 16, hex(word)
        assert not turns & seen, hex(word)
        seen |= turns
        assert bin(word).count("1") == 8, hex(word)
        bits = [(word >> (15 - i)) & 1 for i in range(16)]
        for start in range(16):
            group = [bits[(start + i) % 16] for i in range(4)]
            assert 0 < sum(group) < 4, (hex(word), start)


def test_pack_places_components_on_lanes():
    first = np.array([(1, 2), (3, 4), (5, 6)])
    second = np.array([(-1, -2), (-32768, 32767), (7, 8)])
    frames = link.pack(first, second)
    assert frames.dtype == np.uint16
    assert frames.tolist() == [[1, 2, 3, 4, 5, 6, 0xFFFF, 0xFFFE, 0x8000, 0x7FFF, 7, 8]]


def test_pack_round_trip_through_bits():
    rng = np.random.default_rng(400)
    streams = [rng.integers(-32768, 32768, size=(300, 2)) for _ in range(2)]
    streams[0][:2] = [(-32768, 32767), (0, -1)]
    frames = link.pack(*streams)
    assert frames.shape == (100, 12)
    bits = link.serialize(frames)
    assert bits.shape == (12, 1600)
    for lane in range(12):
        assert int("".join(str(b) for b in bits[lane, :16]), 2) == int(frames[0, lane])
    back = link.unpack(link.deserialize(bits))
    assert len(back) == 2 and all((a == b).all() for a, b in zip(streams, back))
    shifted = np.concatenate([np.zeros((12, 5), dtype=np.uint8), bits], axis=1)
    back = link.unpack(link.deserialize(shifted, offset=5))
    assert all((a == b).all() for a, b in zip(streams, back))
    observation = link.pack(streams[1])
    assert observation.shape == (100, 6)
    assert (link.unpack(observation)[0] == streams[1]).all()


def test_idle_frames_toggle():
    frames = link.idle_frames(6)
    assert frames[:, 0].tolist() == [0x0000, 0xFFFF] * 3
    assert (frames == frames[:, :1]).all()
    assert link.stuck_lanes(link.idle_frames(64)) == []


def test_lane_without_transition_for_16_frames_is_flagged():
    frames = link.idle_frames(64)
    frames[10:26, 3] = 0x0000
    frames[9, 3] = 0xFFFF
    frames[26, 3] = 0xFFFF
    assert link.stuck_lanes(frames) == [3]
    frames = link.idle_frames(64)
    frames[10:25, 5] = 0x0000
    frames[9, 5] = 0xFFFF
    frames[25, 5] = 0xFFFF
    assert link.stuck_lanes(frames) == []
    assert link.stuck_lanes(link.training_frames(40)) == []
