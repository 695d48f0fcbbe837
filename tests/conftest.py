"""Test path setup"""

import pathlib
import sys

# make the model package importable from the project root
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
