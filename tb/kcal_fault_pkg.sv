// SRAM fault control and pin activity

package kcal_fault_pkg;

  // Macro 3 l + m (lane l; m = 0 pedestal, 1 gain, 2 state) reads one bit inverted
  bit [11:0] faulty;
  int fault_bit;

  // Model instances that can take a fault
  int models;

  // Rising edges at each macro's clock pin, and the edges on which it is selected
  int unsigned clock_edges[12];
  int unsigned selects[12];

endpackage
