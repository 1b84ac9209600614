#!/usr/bin/env python3
"""Write the mode 1 quantizer test vectors from the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tce_quantize_bc1"))
import make_vectors  # noqa: E402

if __name__ == "__main__":
    make_vectors.write("tce_quantize_mode1", int(sys.argv[1]) if len(sys.argv) > 1 else 3000)
