#!/usr/bin/env bash
# ==========================================================================
# require.sh: the tools and kit views that the build and CI need
# ==========================================================================

# Prints each missing tool or view and exits 1 if any is missing. The
# project's own tools are installed on the build machine and have no
# package; the open tools come with the layout flow's installation.
missing=0
for tool in python3 make verilator iverilog yosys openroad klayout signoff \
            gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
if ! python3 -c 'import numpy' 2> /dev/null; then
    echo "missing the Python module numpy"
    missing=1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    echo "missing the IHP SG13G2 kit under PDK_ROOT"
    missing=1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
    echo "missing the layout flow under FLOW_HOME"
    missing=1
fi
exit $missing
