#!/bin/bash
# Four-state simulation of a file list
exec poppy sim --threads 4 --build-threads 4 -f "$1" --top "$2"
