#!/bin/bash
# Simulation of a file list with plusargs
exec poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps -f "$1" --top "$2" "${@:3}"
