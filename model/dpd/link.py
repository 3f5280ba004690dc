"""Link framing: samples to per-lane 16-bit frames and back, training words, idle frames."""
import numpy as np

TRAINING_WORDS = (0xED48, 0xED28, 0xED24, 0xED18, 0xED14, 0xED12,
                  0xECA8, 0xECA4, 0xECA2, 0xEC98, 0xEC94, 0xEC92)
SAMPLES_PER_FRAME = 3
LANES_PER_STREAM = 6
MIN_TRAINING_FRAMES = 4096
STUCK_FRAMES = 16


def pack(*streams):
    """Frames (n_frames, 6 * len(streams)) uint16 from complex int16 streams of shape (3 * n_frames, 2).

    Stream k fills lanes 6k..6k+5 with s0.I, s0.Q, s1.I, s1.Q, s2.I, s2.Q.
    """
    lanes = []
    for stream in streams:
        stream = np.asarray(stream, dtype=np.int64).reshape(-1, 2)
        if len(stream) % SAMPLES_PER_FRAME:
            raise ValueError("stream length must be a whole number of frames")
        lanes.append((stream.reshape(-1, SAMPLES_PER_FRAME * 2) & 0xFFFF).astype(np.uint16))
    return np.concatenate(lanes, axis=1)


def unpack(frames):
    """Inverse of pack: list of int64 (3 * n_frames, 2) streams."""
    frames = np.asarray(frames, dtype=np.int64)
    signed = np.where(frames >= 0x8000, frames - 0x10000, frames)
    count = frames.shape[1] // LANES_PER_STREAM
    return [signed[:, LANES_PER_STREAM * k:LANES_PER_STREAM * (k + 1)].reshape(-1, 2) for k in range(count)]


def training_frames(n_frames, lanes=12):
    return np.tile(np.array(TRAINING_WORDS[:lanes], dtype=np.uint16), (n_frames, 1))


def idle_frames(n_frames, lanes=12, start_high=False):
    """Idle frames alternate 0x0000 and 0xFFFF on every lane."""
    phase = (np.arange(n_frames) + int(start_high)) & 1
    return np.repeat((phase * 0xFFFF).astype(np.uint16)[:, None], lanes, axis=1)


def serialize(frames):
    """Lane bit streams, MSB first: uint8 array (lanes, 16 * n_frames)."""
    frames = np.asarray(frames, dtype=np.uint16)
    bits = (frames[:, :, None] >> np.arange(15, -1, -1, dtype=np.uint16)) & 1
    return bits.transpose(1, 0, 2).reshape(frames.shape[1], -1).astype(np.uint8)


def deserialize(bits, offset=0):
    """Frames from lane bit streams, taking the frame boundary at bit offset."""
    bits = np.asarray(bits, dtype=np.uint16)[:, offset:]
    usable = bits.shape[1] // 16 * 16
    words = bits[:, :usable].reshape(bits.shape[0], -1, 16)
    frames = (words << np.arange(15, -1, -1, dtype=np.uint16)).sum(axis=2, dtype=np.uint16)
    return frames.T


def stuck_lanes(frames):
    """Lanes with no bit transition within some window of 16 consecutive frames."""
    bits = serialize(frames)
    window = 16 * STUCK_FRAMES
    flagged = []
    for lane, stream in enumerate(bits):
        toggles = np.flatnonzero(np.diff(stream.astype(np.int8)) != 0)
        edges = np.concatenate([[-1], toggles, [len(stream) - 1]])
        if np.diff(edges).max() >= window:
            flagged.append(lane)
    return flagged
