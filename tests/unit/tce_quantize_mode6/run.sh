#!/bin/sh
# Run the Mode 6 quantizer unit test
exec "$(dirname "$0")/../tce_endpoint_fit/run.sh" tce_quantize_mode6 "$@"
