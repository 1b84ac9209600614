#!/bin/sh
# Run the index pass unit test (pass setup and one projection lane)
exec "$(dirname "$0")/../tce_endpoint_fit/run.sh" tce_projection_lane "$@"
