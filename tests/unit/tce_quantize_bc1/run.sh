#!/bin/sh
# Run the BC1 quantizer unit test
exec "$(dirname "$0")/../tce_endpoint_fit/run.sh" tce_quantize_bc1 "$@"
