# Model package on the import path
import pathlib
import sys

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))
