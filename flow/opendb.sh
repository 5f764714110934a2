#!/bin/bash
# swig reports every Rect that OpenDB returns by value as a leak on exit
set -o pipefail
openroad -python -no_splash -exit "$@" 2>&1 | { grep -v "swig/python detected a memory leak" || true; }
