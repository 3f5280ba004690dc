"""ctypes binding of the behavioural PA chains in model/pa."""

import ctypes
import os
import subprocess
from pathlib import Path

import numpy as np

from .stimulus import quantize

SOURCE = Path(__file__).resolve().parents[1] / "pa"
MODELS = (0, 1, 2)

_library = None


def library_path():
    build = os.environ.get("DPD_BUILD")
    folder = Path(build) if build else SOURCE.parents[1] / "build" / "pa"
    return folder / "libpa.so"


def load():
    """Load libpa.so, building it first when it is missing or older than its sources."""
    global _library
    if _library is not None:
        return _library
    path = library_path()
    newest = max(p.stat().st_mtime for p in (SOURCE / "pa_models.cpp", SOURCE / "pa_models.h", SOURCE / "build.sh"))
    if not path.exists() or path.stat().st_mtime < newest:
        result = subprocess.run(["sh", str(SOURCE / "build.sh")], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"building {path} failed:\n{result.stdout}{result.stderr}")

    lib = ctypes.CDLL(str(path))
    short_p = ctypes.POINTER(ctypes.c_short)
    double_p = ctypes.POINTER(ctypes.c_double)
    lib.pa_create.restype = ctypes.c_void_p
    lib.pa_create.argtypes = [ctypes.c_int, ctypes.c_ulonglong]
    lib.pa_destroy.argtypes = [ctypes.c_void_p]
    lib.pa_reset.argtypes = [ctypes.c_void_p]
    lib.pa_set_param.restype = ctypes.c_int
    lib.pa_set_param.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_double]
    lib.pa_get_param.restype = ctypes.c_double
    lib.pa_get_param.argtypes = [ctypes.c_void_p, ctypes.c_char_p]
    lib.pa_process.argtypes = [ctypes.c_void_p, short_p, short_p, short_p, short_p, double_p, double_p, ctypes.c_int]
    _library = lib
    return lib


def to_words(dac):
    """int16 (n, 2) I/Q words, or complex full-scale values rounded and saturated to them."""
    dac = np.asarray(dac)
    if np.iscomplexobj(dac):
        return quantize(dac)
    if dac.ndim == 2 and dac.shape[1] == 2 and dac.dtype == np.int16:
        return dac
    raise ValueError("expected complex full-scale values or an (n, 2) int16 array")


class PAChain:
    """One PA with its observation path; model 0, 1 or 2, fully determined by the seed."""

    def __init__(self, model_id, seed=0):
        self._lib = load()
        self._handle = self._lib.pa_create(model_id, seed)
        if not self._handle:
            raise ValueError(f"no PA model {model_id}")
        self.model_id = model_id

    def __del__(self):
        if getattr(self, "_handle", None):
            self._lib.pa_destroy(self._handle)
            self._handle = None

    def reset(self):
        self._lib.pa_reset(self._handle)

    def set(self, name, value):
        if self._lib.pa_set_param(self._handle, name.encode(), float(value)) != 0:
            raise ValueError(f"PA parameter {name} = {value} refused")

    def get(self, name):
        value = self._lib.pa_get_param(self._handle, name.encode())
        if np.isnan(value):
            raise KeyError(name)
        return value

    def process(self, dac):
        """Run consecutive samples; returns (adc words as (n, 2) int16, PA output as complex)."""
        words = to_words(dac)
        n = len(words)
        dac_i = np.ascontiguousarray(words[:, 0])
        dac_q = np.ascontiguousarray(words[:, 1])
        adc_i = np.empty(n, np.int16)
        adc_q = np.empty(n, np.int16)
        out_i = np.empty(n)
        out_q = np.empty(n)
        short_p = ctypes.POINTER(ctypes.c_short)
        double_p = ctypes.POINTER(ctypes.c_double)
        self._lib.pa_process(self._handle, dac_i.ctypes.data_as(short_p), dac_q.ctypes.data_as(short_p),
                             adc_i.ctypes.data_as(short_p), adc_q.ctypes.data_as(short_p),
                             out_i.ctypes.data_as(double_p), out_q.ctypes.data_as(double_p), n)
        return np.stack([adc_i, adc_q], axis=1), out_i + 1j * out_q
