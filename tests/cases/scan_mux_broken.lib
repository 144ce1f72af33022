/* A scan flop whose next state still follows D while SE is 1 */
library (scan_mux_broken) {
  cell (SDFHx1_BROKEN) {
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (D) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI * !D)";
    }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
