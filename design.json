{
  "top": "pickaxe_mmu",
  "files": [
    "rtl/pickaxe_pkg.sv",
    "rtl/pickaxe_access_crossing.sv",
    "rtl/pickaxe_apb_registers.sv",
    "rtl/pickaxe_array_init.sv",
    "rtl/pickaxe_clock_gate.sv",
    "rtl/pickaxe_control.sv",
    "rtl/pickaxe_core_registers.sv",
    "rtl/pickaxe_error_counter.sv",
    "rtl/pickaxe_error_log.sv",
    "rtl/pickaxe_frame_parity.sv",
    "rtl/pickaxe_hint_unit.sv",
    "rtl/pickaxe_install_unit.sv",
    "rtl/pickaxe_l1_response.sv",
    "rtl/pickaxe_miss_handler.sv",
    "rtl/pickaxe_mmu.sv",
    "rtl/pickaxe_reload_crossing.sv",
    "rtl/pickaxe_request_front.sv",
    "rtl/pickaxe_reset_synchronizer.sv",
    "rtl/pickaxe_residue.sv",
    "rtl/pickaxe_response_merge.sv",
    "rtl/pickaxe_secded_decoder.sv",
    "rtl/pickaxe_secded_encoder.sv",
    "rtl/pickaxe_sensor_interface.sv",
    "rtl/pickaxe_synchronizer.sv",
    "rtl/pickaxe_tlb_ram.sv",
    "rtl/pickaxe_tlb_slice.sv",
    "rtl/pickaxe_translate.sv",
    "rtl/pickaxe_walk_cache.sv",
    "rtl/pickaxe_walk_compare.sv",
    "rtl/pickaxe_walk_entry.sv",
    "rtl/pickaxe_walk_ram.sv",
    "rtl/pickaxe_walk_unit.sv",
    "rtl/pickaxe_walker.sv",
    "rtl/td_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pickaxe_tb",
    "files": [
      "tb/td_sensor_stimulus.sv",
      "tb/pickaxe_tb_pkg.sv",
      "tb/pickaxe_apb_master.sv",
      "tb/pickaxe_hint_port.sv",
      "tb/pickaxe_l1_port.sv",
      "tb/pickaxe_l2_responder.sv",
      "tb/pickaxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +power_on=ordered +verilator+rand+reset+2 +verilator+seed+1",
      "+test=miss +power_on=core_first +rise_ns=3.6,1500 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=hint +power_on=core_first +rise_ns=9.3,2400 +verilator+rand+reset+2 +verilator+seed+24",
      "+test=errors +power_on=core_first +rise_ns=14.2,1500 +verilator+rand+reset+2 +verilator+seed+29 +fakeram_256x64_upset=0b575b8f13a4da29 +fakeram7_128x64_upset=00244e1e9401012c",
      "+test=reset_core +power_on=apb_first +rise_ns=400,31.2 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset_apb +power_on=apb_first +rise_ns=2000,47.5 +verilator+rand+reset+2 +verilator+seed+22",
      "+test=reset_overlap +power_on=ordered +verilator+rand+reset+2 +verilator+seed+2",
      "+test=purge +power_on=core_first +rise_ns=3.6,2400 +verilator+rand+reset+2 +verilator+seed+46",
      "+test=apb +power_on=apb_first +rise_ns=64.9,31.2 +verilator+rand+reset+2 +verilator+seed+23",
      "+test=collisions +power_on=core_first +rise_ns=20.4,1500 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=random +power_on=apb_first +rise_ns=900,33.9 +verilator+rand+reset+2 +verilator+seed+25",
      "+test=review +power_on=apb_first +rise_ns=31.9,31.2 +verilator+rand+reset+2 +verilator+seed+26"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pickaxe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "td_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
