#!/usr/bin/env bash
# ======================================================================
# install.sh
# Packages that the checks need
# ======================================================================
set -euo pipefail

# Debian packages, installed only where a command is missing
needed=()
command -v make >/dev/null || needed+=(make)
command -v python3 >/dev/null || needed+=(python3)
command -v sha256sum >/dev/null || needed+=(coreutils)
command -v g++ >/dev/null || needed+=(g++)
if [ "${#needed[@]}" -gt 0 ]; then
    apt-get update -q
    DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${needed[@]}"
fi

# Installed design tools that the checks call
for tool in signoff verilator openroad klayout sby yosys yosys-smtbmc yices-smt2; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
