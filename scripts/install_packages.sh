#!/usr/bin/env bash
# ============================================================================
# install_packages.sh - Debian packages beyond the machine's EDA image
# ============================================================================
set -euo pipefail

# ------------------------------------------------------------ package sets
# patch applies the hand and identity mutants. rumur runs the protocol
# models of make release-function, which CI does not run.
ci_packages="make python3 patch"
signoff_packages="$ci_packages rumur"

case "${1:-}" in
    ci)      packages=$ci_packages ;;
    signoff) packages=$signoff_packages ;;
    *)       echo "usage: $0 ci|signoff" >&2; exit 2 ;;
esac

# ------------------------------------------------------------ install
missing=""
for package in $packages; do
    dpkg -s "$package" > /dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
    echo "packages: installing$missing"
    if ! { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing; }; then
        echo "packages: could not install$missing, which the $1 targets need" >&2
        exit 1
    fi
fi

# ------------------------------------------------------------ commands
for package in $packages; do
    if ! command -v "$package" > /dev/null; then
        echo "packages: $package is installed but its command is not on PATH" >&2
        exit 1
    fi
done
echo "packages: $packages present"
