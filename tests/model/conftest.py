# Model test setup

import pathlib
import sys

# make the repository's model package importable from any working folder
ROOT = pathlib.Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
