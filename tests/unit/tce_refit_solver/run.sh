#!/bin/sh
# Run the refit solver unit test
exec "$(dirname "$0")/../tce_endpoint_fit/run.sh" tce_refit_solver "$@"
