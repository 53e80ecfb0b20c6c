#!/usr/bin/env python3
"""One MD5 over the content of the files named, in order, each GDS with its dates zeroed, since the
flow writes a GDS again on every run with that run's date in it (scripts/orfs_stamped.py).

    scripts/content_hash.py FILE ...
"""
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from orfs_stamped import content  # noqa: E402

digest = hashlib.md5()
for name in sys.argv[1:]:
    digest.update(content(Path(name)))
print(digest.hexdigest())
